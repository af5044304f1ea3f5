// Times the trunk of a change list with the planner's own model, for comparison with the timer
#include "errors.hpp"
#include "json_reader.hpp"
#include "network.hpp"
#include "problem.hpp"

#include <algorithm>
#include <cstdio>
#include <cstdlib>
#include <iostream>
#include <map>
#include <set>
#include <string>

namespace {

using namespace kcts;

std::string cellOf(const std::string& pin) {
    std::size_t slash = pin.rfind('/');
    return slash == std::string::npos ? std::string() : pin.substr(0, slash);
}

// Lengths of a routed net by direction, and the distance along the route to each load
void measureRoute(const Problem& problem, const Network& network, NetworkNet& net) {
    net.horizontalUm = net.verticalUm = 0.0;
    net.loadDistance.assign(net.loads.size(), 0.0);
    std::vector<double> travelled{0.0};
    for (std::size_t i = 1; i < net.route.size(); ++i) {
        double dx = problem.micrometres(std::llabs(net.route[i].x - net.route[i - 1].x));
        double dy = problem.micrometres(std::llabs(net.route[i].y - net.route[i - 1].y));
        net.horizontalUm += dx;
        net.verticalUm += dy;
        travelled.push_back(travelled.back() + dx + dy);
    }
    for (std::size_t k = 0; k < net.loads.size(); ++k) {
        Point target = network.pinLocation(problem, net.loads[k]);
        double best = travelled.back();
        long long nearest = -1;
        // The route passes each load; a load it misses takes the route point nearest it.
        for (std::size_t i = 0; i < net.route.size(); ++i) {
            long long distance = manhattan(net.route[i], target);
            if (nearest < 0 || distance < nearest) {
                nearest = distance;
                best = travelled[i] + problem.micrometres(distance);
            }
        }
        net.loadDistance[k] = best;
    }
}

// Names in the problem file keep their Verilog escapes, which stay as they are.
std::string spefName(const std::string& name) {
    std::string result;
    for (std::size_t i = 0; i < name.size(); ++i) {
        char c = name[i];
        if (c == '\\' && i + 1 < name.size()) {
            result += c;
            result += name[++i];
            continue;
        }
        if (c == '.' || c == '[' || c == ']' || c == '$') result += '\\';
        result += c;
    }
    return result;
}

std::string spefPin(const Network& network, int pin) {
    const std::string& name = network.pins[pin].name;
    std::string cell = cellOf(name);
    if (cell.empty()) return spefName(name);
    return spefName(cell) + ":" + name.substr(cell.size() + 1);
}

// The planner's parasitics of every net as SPEF: one line along the route cut into pieces of at most a micron, with
// each load tapped at its distance, so the timer sees exactly the RC that the planner times.
void writeSpef(const Problem& problem, const Network& network, const WireModel& wires, const std::string& corner,
               const std::string& path) {
    std::FILE* file = std::fopen(path.c_str(), "w");
    if (!file) fail(1, path + ": cannot write the file");
    std::fprintf(file, "*SPEF \"ieee 1481-1999\"\n*DESIGN \"%s\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"kcts-retime\"\n"
                       "*VERSION \"1\"\n*DESIGN_FLOW \"PIN_CAP NONE\"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER [ ]\n"
                       "*T_UNIT 1 PS\n*C_UNIT 1 FF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n\n",
                 problem.design.c_str());
    const WireCorner& wire = wires.corner(corner);
    auto layerOf = [&](int pin) -> std::string {
        const NetworkPin& item = network.pins[pin];
        if (item.sink >= 0) return problem.sinks[item.sink].layer;
        if (item.role == PinRole::Port)
            if (const ClockPort* port = problem.port(item.name)) return port->layer;
        return wires.cellPinLayer();
    };
    for (const auto& net : network.nets) {
        double length = net.lengthUm();
        if (net.driver < 0 || net.loads.empty() || length < 1e-6) continue;
        double resistance = (wire.horizontalResistance * net.horizontalUm + wire.verticalResistance * net.verticalUm) / length;

        // The pin access shapes of the driver and every load are spread along the line, as the model spreads them.
        double capacitance = (wire.horizontalCapacitance * net.horizontalUm + wire.verticalCapacitance * net.verticalUm +
                              kPinAccessFf * (1.0 + static_cast<double>(net.loads.size()))) /
                             length;

        // Cut points: every load and every micron, then the end of the line
        std::vector<double> cuts{0.0};
        for (double d : net.loadDistance) cuts.push_back(std::min(d, length));
        for (double d = 1.0; d < length; d += 1.0) cuts.push_back(d);
        cuts.push_back(length);
        std::sort(cuts.begin(), cuts.end());
        cuts.erase(std::unique(cuts.begin(), cuts.end(), [](double a, double b) { return b - a < 1e-6; }), cuts.end());
        std::string name = spefName(net.name);
        // Node 0 is the foot of the driver's via stack, which joins the driver pin through the stack's resistance.
        auto node = [&](std::size_t i) { return name + ":" + std::to_string(i); };
        std::vector<double> nodeCap(cuts.size(), 0.0);
        for (std::size_t i = 1; i < cuts.size(); ++i) {
            double piece = capacitance * (cuts[i] - cuts[i - 1]);
            nodeCap[i - 1] += piece / 2.0;
            nodeCap[i] += piece / 2.0;
        }
        std::fprintf(file, "*D_NET %s %.6f\n*CONN\n", name.c_str(), capacitance * length);
        const NetworkPin& driver = network.pins[net.driver];
        std::fprintf(file, "%s %s O\n", driver.cell < 0 && cellOf(driver.name).empty() ? "*P" : "*I", spefPin(network, net.driver).c_str());
        for (int load : net.loads) std::fprintf(file, "*I %s I\n", spefPin(network, load).c_str());
        std::fprintf(file, "*CAP\n");
        int count = 0;
        for (std::size_t i = 0; i < cuts.size(); ++i) std::fprintf(file, "%d %s %.6f\n", ++count, node(i).c_str(), nodeCap[i]);
        std::fprintf(file, "*RES\n");
        count = 0;
        std::fprintf(file, "%d %s %s %.6f\n", ++count, spefPin(network, net.driver).c_str(), node(0).c_str(),
                     std::max(wires.viaResistance(corner, layerOf(net.driver)), 0.001));
        for (std::size_t i = 1; i < cuts.size(); ++i)
            std::fprintf(file, "%d %s %s %.6f\n", ++count, node(i - 1).c_str(), node(i).c_str(), resistance * (cuts[i] - cuts[i - 1]));
        // Each load hangs on its cut point through its via stack.
        for (std::size_t k = 0; k < net.loads.size(); ++k) {
            double d = std::min(net.loadDistance[k], length);
            std::size_t i = std::lower_bound(cuts.begin(), cuts.end(), d - 1e-6) - cuts.begin();
            std::fprintf(file, "%d %s %s %.6f\n", ++count, node(i).c_str(), spefPin(network, net.loads[k]).c_str(),
                         std::max(wires.viaResistance(corner, layerOf(net.loads[k])), 0.001));
        }
        std::fprintf(file, "*END\n\n");
    }
    std::fclose(file);
}

}  // namespace

int main(int argc, char** argv) {
    if (argc != 3 && !(argc == 5 && std::string(argv[3]) == "--spef")) {
        std::cerr << "usage: kcts-retime PROBLEM CHANGES [--spef FILE]\n";
        return 1;
    }
    try {
        Problem problem = readProblem(argv[1]);
        JsonDocument document(argv[2]);
        document.checkFormat("kcts-changes", 1);
        JsonNode changes = document.root();
        Libraries libraries;
        libraries.read(problem, 2);
        WireModel wires(problem);
        TimingContext context{problem, libraries, wires};
        Network network;

        // Start clock cells, moved where the change list says
        std::map<std::string, Point> moved;
        for (std::size_t i = 0; i < changes["moves"].size(); ++i) {
            JsonNode item = changes["moves"].at(i);
            std::vector<long long> origin = item["origin"].integers();
            moved[item["cell"].text()] = Point{origin[0], origin[1]};
        }
        for (const auto& clockCell : problem.clockCells) {
            NetworkCell cell;
            cell.name = clockCell.name;
            cell.master = clockCell.master;
            cell.role = clockCell.role;
            cell.origin = cell.location = moved.count(clockCell.name) ? moved[clockCell.name] : clockCell.origin;
            network.cells.push_back(cell);
            int index = static_cast<int>(network.cells.size()) - 1;
            for (const auto& pin : clockCell.pins) {
                bool output = pin.direction == "output";
                int pinIndex = network.addPin(clockCell.name + "/" + pin.name, output ? PinRole::CellOutput : PinRole::CellInput,
                                              index, pin.name, -1);
                (output ? network.cells[index].outputs : network.cells[index].inputs).push_back(pinIndex);
            }
        }
        for (std::size_t k = 0; k < problem.sinks.size(); ++k)
            network.addPin(problem.sinks[k].pin, PinRole::Sink, -1, "", static_cast<int>(k));

        // New cells at the centre of their sites
        std::map<std::string, const CandidateCell*> candidateOf;
        for (const auto& candidate : problem.candidates) candidateOf[candidate.name] = &candidate;
        for (std::size_t i = 0; i < changes["cells"].size(); ++i) {
            JsonNode item = changes["cells"].at(i);
            const CandidateCell* candidate = candidateOf.at(item["master"].text());
            std::vector<long long> origin = item["origin"].integers();
            NetworkCell cell;
            cell.name = item["name"].text();
            cell.master = candidate->name;
            cell.isNew = true;
            cell.origin = Point{origin[0], origin[1]};
            cell.location = Point{origin[0] + candidate->widthSites * problem.geometry.siteWidth / 2,
                                  origin[1] + problem.geometry.siteHeight / 2};
            network.cells.push_back(cell);
            int index = static_cast<int>(network.cells.size()) - 1;
            int input = network.addPin(cell.name + "/" + candidate->input, PinRole::CellInput, index, candidate->input, -1);
            int output = network.addPin(cell.name + "/" + candidate->output, PinRole::CellOutput, index, candidate->output, -1);
            network.cells[index].inputs.push_back(input);
            network.cells[index].outputs.push_back(output);
        }
        auto pinOf = [&](const std::string& name) {
            int pin = network.findPin(name);
            if (pin < 0) pin = network.addPin(name, cellOf(name).empty() ? PinRole::Port : PinRole::CellInput, -1, "", -1);
            return pin;
        };

        // Nets: the start netlist less the disconnected pins, then the change list's nets with their routes
        std::set<std::string> disconnected;
        for (const auto& pin : changes["disconnect"].texts()) disconnected.insert(pin);
        std::map<std::string, int> netOf;
        for (const auto& clockNet : problem.clockNets) {
            NetworkNet net;
            net.name = clockNet.name;
            net.isNew = false;
            net.driver = pinOf(clockNet.driver);
            for (const auto& load : clockNet.loads)
                if (!disconnected.count(load)) net.loads.push_back(pinOf(load));
            network.nets.push_back(net);
            netOf[net.name] = static_cast<int>(network.nets.size()) - 1;
        }
        for (std::size_t i = 0; i < changes["nets"].size(); ++i) {
            JsonNode item = changes["nets"].at(i);
            std::string name = item["name"].text();
            if (!netOf.count(name)) {
                NetworkNet net;
                net.name = name;
                net.driver = pinOf(item["driver"].text());
                network.nets.push_back(net);
                netOf[name] = static_cast<int>(network.nets.size()) - 1;
            }
            NetworkNet& net = network.nets[netOf[name]];
            for (const auto& load : item["loads"].texts()) net.loads.push_back(pinOf(load));
            JsonNode route = item["route"];
            for (std::size_t p = 0; p < route.size(); ++p) {
                std::vector<long long> point = route.at(p).integers();
                net.route.push_back(Point{point[0], point[1]});
            }
        }
        for (std::size_t n = 0; n < network.nets.size(); ++n) {
            NetworkNet& net = network.nets[n];
            network.pins[net.driver].net = static_cast<int>(n);
            for (int load : net.loads) network.pins[load].net = static_cast<int>(n);
        }
        // A start net that the change list leaves alone runs straight from its driver to each load in turn. A port
        // without a location sits at its first load, as the planner takes it.
        for (auto& net : network.nets) {
            if (!net.route.empty()) continue;
            const NetworkPin& driver = network.pins[net.driver];
            bool unplaced = driver.role == PinRole::Port && driver.cell < 0 && !problem.port(driver.name);
            if (unplaced && !net.loads.empty()) {
                net.route.push_back(network.pinLocation(problem, net.loads.front()));
                continue;
            }
            net.route.push_back(network.pinLocation(problem, net.driver));
            for (int load : net.loads) {
                Point next = network.pinLocation(problem, load);
                if (net.route.back().x != next.x && net.route.back().y != next.y) net.route.push_back(Point{next.x, net.route.back().y});
                net.route.push_back(next);
            }
        }
        for (auto& net : network.nets) measureRoute(problem, network, net);
        if (argc == 5) writeSpef(problem, network, wires, problem.corners.front(), argv[4]);

        // Arrival and slew of every sink pin, each mode, corner and edge
        for (const auto& mode : problem.modes)
            for (const auto& corner : problem.corners) {
                ModeCornerTiming timing = timeNetwork(context, network, mode, corner);
                if (std::getenv("KCTS_RETIME_ALL_PINS")) {
                    for (std::size_t p = 0; p < network.pins.size(); ++p)
                        for (int e = 0; e < 2; ++e)
                            if (timing.pins[p].reached[e])
                                std::fprintf(stderr, "%s %s %s %s %.3f %.3f\n", network.pins[p].name.c_str(), mode.name.c_str(),
                                             corner.c_str(), e == 0 ? "rise" : "fall", timing.pins[p].arrival[e], timing.pins[p].slew[e]);
                    continue;
                }
                for (std::size_t k = 0; k < problem.sinks.size(); ++k) {
                    if (!problem.sinks[k].modes.count(mode.name)) continue;
                    const PinTiming& pin = timing.pins[network.findPin(problem.sinks[k].pin)];
                    for (int e = 0; e < 2; ++e)
                        if (pin.reached[e])
                            std::printf("%s %s %s %s %.3f %.3f\n", problem.sinks[k].pin.c_str(), mode.name.c_str(), corner.c_str(),
                                        e == 0 ? "rise" : "fall", pin.arrival[e], pin.slew[e]);
                }
            }
        return 0;
    } catch (const PlanError& error) {
        std::cerr << error.what() << "\n";
        return error.exitStatus();
    }
}
