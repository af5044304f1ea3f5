#include "trunk.hpp"

#include "errors.hpp"
#include "free_space.hpp"

#include <algorithm>
#include <cmath>
#include <functional>
#include <limits>
#include <set>

namespace kcts {

namespace {

std::string cellOfPin(const std::string& pin) {
    std::size_t slash = pin.rfind('/');
    return slash == std::string::npos ? std::string() : pin.substr(0, slash);
}

std::string nameOfPin(const std::string& pin) {
    std::size_t slash = pin.rfind('/');
    return slash == std::string::npos ? pin : pin.substr(slash + 1);
}

void appendManhattan(std::vector<Point>& points, const Point& next) {
    if (!points.empty()) {
        const Point& last = points.back();
        if (last == next) return;
        if (last.x != next.x && last.y != next.y) points.push_back(Point{next.x, last.y});
    }
    points.push_back(next);
}

}  // namespace

Trunk::Trunk(const Problem& problem, const Libraries& libraries, const WireModel& wires, const ChannelGraph& graph)
    : problem_(problem), libraries_(libraries), wires_(wires), graph_(graph),
      context_{problem, libraries, wires, 10.0} {
    // The slow corner is the one where the first buffer candidate is slowest.
    const CandidateCell* reference = nullptr;
    for (const auto& candidate : problem.candidates)
        if (candidate.role == "buffer") {
            reference = &candidate;
            break;
        }
    double slowest = -1.0;
    for (const auto& corner : problem.corners) {
        const LibertyCell& cell = libraries.cell(corner, reference->name);
        double delay = cell.arc(reference->input, reference->output)->delay(Edge::Rise, 20.0, 5.0);
        if (delay > slowest) {
            slowest = delay;
            slowCorner = corner;
        }
    }
    chooseRepeater();
}

double Trunk::stageSlew(int cellIndex, double lengthUm, double loadCapacitance, const std::string& corner) const {
    const CandidateCell& candidate = problem_.candidates[cellIndex];
    const TimingArc* arc = libraries_.cell(corner, candidate.name).arc(candidate.input, candidate.output);
    const WireCorner& wire = wires_.corner(corner);
    double resistance = 0.5 * (wire.horizontalResistance + wire.verticalResistance);
    double capacitance = 0.5 * (wire.horizontalCapacitance + wire.verticalCapacitance);
    double total = capacitance * lengthUm + loadCapacitance;
    double slew = 20.0;
    double farSlew = slew;
    for (int iteration = 0; iteration < 6; ++iteration) {
        double driverSlew = arc->transition(Edge::Rise, slew, total);
        double elmore = resistance * lengthUm * (capacitance * lengthUm / 2.0 + loadCapacitance) * 1e-3;
        double delay = 0.0;
        rampThroughPole(driverSlew, elmore, delay, farSlew);
        slew = farSlew;
    }
    return farSlew;
}

// Repeaters are spread evenly along an edge, and their count for a length comes from a table of stage delays built
// from the library (Bi-Partition Four-Branch H-Tree Clock Synthesis, section 3.2.1, uniform repeater insertion).
void Trunk::chooseRepeater() {
    const WireCorner& wire = wires_.corner(slowCorner);
    double resistance = 0.5 * (wire.horizontalResistance + wire.verticalResistance);
    double capacitance = 0.5 * (wire.horizontalCapacitance + wire.verticalCapacitance);
    double slewLimit = 0.8 * problem_.settings.maxTransitionPs;

    double bestScore = std::numeric_limits<double>::infinity();
    for (std::size_t k = 0; k < problem_.candidates.size(); ++k) {
        const CandidateCell& candidate = problem_.candidates[k];
        if (candidate.role != "buffer") continue;
        const LibertyCell& cell = libraries_.cell(slowCorner, candidate.name);
        const TimingArc* arc = cell.arc(candidate.input, candidate.output);
        double inputCapacitance = cell.pin(candidate.input) ? cell.pin(candidate.input)->riseCapacitance : 1.0;
        double maxCapacitance = problem_.settings.maxCapacitanceFf;
        if (const LibertyPin* output = cell.pin(candidate.output))
            if (output->maxCapacitance > 0) maxCapacitance = std::min(maxCapacitance, output->maxCapacitance);
        for (double length = 5.0; length <= 400.0; length += 5.0) {
            double total = capacitance * length + inputCapacitance;
            if (total > maxCapacitance) break;
            double slew = stageSlew(static_cast<int>(k), length, inputCapacitance, slowCorner);
            if (slew > slewLimit) break;
            double elmore = resistance * length * (capacitance * length / 2.0 + inputCapacitance) * 1e-3;
            double delay = arc->delay(Edge::Rise, slew, total) + elmore;
            double score = delay / length * (1.0 + 0.02 * cell.area);
            if (score < bestScore) {
                bestScore = score;
                repeaterCell_ = static_cast<int>(k);
                segmentUm_ = length;
            }
        }
    }
    if (repeaterCell_ < 0) fail(20, "no buffer candidate drives even 5 um within the slew and capacitance limits");
}

int Trunk::segmentsFor(double lengthUm, double slewLimit, int cellIndex) const {
    const CandidateCell& candidate = problem_.candidates[cellIndex];
    const LibertyCell& cell = libraries_.cell(slowCorner, candidate.name);
    const TimingArc* arc = cell.arc(candidate.input, candidate.output);
    double inputCapacitance = cell.pin(candidate.input) ? cell.pin(candidate.input)->riseCapacitance : 1.0;
    const WireCorner& wire = wires_.corner(slowCorner);
    double resistance = 0.5 * (wire.horizontalResistance + wire.verticalResistance);
    double capacitance = 0.5 * (wire.horizontalCapacitance + wire.verticalCapacitance);

    int best = -1;
    double bestDelay = std::numeric_limits<double>::infinity();
    int maximum = std::max(1, static_cast<int>(lengthUm / 2.0) + 1);
    for (int segments = 1; segments <= std::min(maximum, 400); ++segments) {
        double length = lengthUm / segments;
        double slew = stageSlew(cellIndex, length, inputCapacitance, slowCorner);
        if (slew > slewLimit) continue;
        double total = capacitance * length + inputCapacitance;
        double elmore = resistance * length * (capacitance * length / 2.0 + inputCapacitance) * 1e-3;
        double delay = segments * (arc->delay(Edge::Rise, slew, total) + elmore);
        if (delay < bestDelay - 1e-6) {
            bestDelay = delay;
            best = segments;
        }
        // Past the optimum the delay only grows.
        if (best > 0 && segments > 2 * best + 4) break;
    }
    if (best < 0) best = std::max(1, static_cast<int>(std::ceil(lengthUm / std::max(segmentUm_, 1.0))));
    return best;
}

void Trunk::buildTopology() {
    nodes.clear();
    trees.clear();
    for (const auto& net : problem_.clockNets) {
        std::vector<int> leaves;
        for (std::size_t k = 0; k < problem_.sinks.size(); ++k) {
            if (problem_.sinks[k].net != net.name) continue;
            TreeNode leaf;
            leaf.sink = static_cast<int>(k);
            leaf.point = problem_.sinks[k].location;
            leaf.graphNode = graph_.stub(leaf.point, problem_.sinks[k].side, leaf.stubDbu);
            if (leaf.graphNode < 0) fail(20, "no channel reaches " + problem_.sinks[k].pin);
            nodes.push_back(leaf);
            leaves.push_back(static_cast<int>(nodes.size()) - 1);
        }
        if (leaves.empty()) continue;
        for (const auto& load : net.loads) {
            const ClockCell* cell = problem_.clockCell(cellOfPin(load));
            if (!cell) continue;
            const CellPin* pin = cell->pin(nameOfPin(load));
            if (!pin || pin->direction != "input") continue;
            TreeNode leaf;
            leaf.cellPin = load;
            leaf.point = cell->origin;
            leaf.graphNode = graph_.nearestWireOpen(leaf.point, leaf.stubDbu);
            if (leaf.graphNode < 0) fail(20, "no channel reaches " + load);
            nodes.push_back(leaf);
            leaves.push_back(static_cast<int>(nodes.size()) - 1);
        }

        Tree tree;
        tree.net = net.name;
        tree.driverPin = net.driver;
        const ClockCell* driverCell = problem_.clockCell(cellOfPin(net.driver));
        if (driverCell) {
            tree.driverPoint = driverCell->origin;
        } else {
            long long x = 0, y = 0;
            for (int leaf : leaves) {
                x += nodes[leaf].point.x;
                y += nodes[leaf].point.y;
            }
            tree.driverPoint = Point{x / static_cast<long long>(leaves.size()), y / static_cast<long long>(leaves.size())};
        }
        long long distance = 0;
        tree.driverNode = graph_.nearestWireOpen(tree.driverPoint, distance);
        if (tree.driverNode < 0) fail(20, "no channel reaches the driver " + net.driver);
        int treeIndex = static_cast<int>(trees.size());

        TreeNode root;
        root.tree = treeIndex;
        root.point = tree.driverPoint;
        root.graphNode = tree.driverNode;
        nodes.push_back(root);
        tree.root = static_cast<int>(nodes.size()) - 1;

        // Hub at the centroid of the leaves
        long long sumColumn = 0, sumRow = 0;
        for (int leaf : leaves) {
            sumColumn += graph_.column(nodes[leaf].graphNode);
            sumRow += graph_.row(nodes[leaf].graphNode);
        }
        int centroid = graph_.node(static_cast<int>(sumColumn / static_cast<long long>(leaves.size())),
                                   static_cast<int>(sumRow / static_cast<long long>(leaves.size())));
        int hubNode = graph_.nearestCellOpen(centroid, std::max(graph_.columns(), graph_.rows()));
        if (hubNode < 0) fail(20, "no free site for a trunk buffer in the core");
        TreeNode hub;
        hub.tree = treeIndex;
        hub.graphNode = hubNode;
        hub.point = graph_.centre(hubNode);
        hub.parent = tree.root;
        hub.path = graph_.route(tree.driverNode, hubNode);
        if (hub.path.empty()) fail(20, "no channel joins the driver " + net.driver + " to the trunk");
        nodes.push_back(hub);
        int hubIndex = static_cast<int>(nodes.size()) - 1;
        nodes[tree.root].children.push_back(hubIndex);

        for (int leaf : leaves) {
            TreeNode& item = nodes[leaf];
            item.tree = treeIndex;
            item.parent = hubIndex;
            item.path = graph_.route(hubNode, item.graphNode);
            if (item.path.empty())
                fail(20, "no channel reaches " + (item.sink >= 0 ? problem_.sinks[item.sink].pin : item.cellPin));
            nodes[hubIndex].children.push_back(leaf);
        }
        trees.push_back(tree);
    }
}

void Trunk::bufferEdges() {
    double trunkLimit = 0.8 * problem_.settings.maxTransitionPs;
    double entryLimit = std::min(trunkLimit, problem_.settings.entrySlewHighPs > 0 ? problem_.settings.entrySlewHighPs : trunkLimit);
    for (auto& node : nodes) {
        if (node.parent < 0) continue;
        double length = graph_.pathLengthUm(node.path) + problem_.micrometres(node.stubDbu);
        bool entry = node.sink >= 0 && problem_.sinks[node.sink].isEntry();
        node.repeater = repeaterCell_;
        node.segments = segmentsFor(std::max(length, 1.0), entry ? entryLimit : trunkLimit, repeaterCell_);
        node.repeaterNodes.clear();
        double pathLength = graph_.pathLengthUm(node.path);
        for (int j = 1; j < node.segments; ++j) {
            double target = pathLength * j / node.segments;
            int index = static_cast<int>(std::lround(target / graph_.pitchUm()));
            index = std::clamp(index, 0, static_cast<int>(node.path.size()) - 1);
            int chosen = -1;
            for (int offset = 0; offset < static_cast<int>(node.path.size()); ++offset) {
                for (int candidate : {index - offset, index + offset}) {
                    if (candidate < 0 || candidate >= static_cast<int>(node.path.size())) continue;
                    if (graph_.cellOpen(node.path[candidate])) {
                        chosen = node.path[candidate];
                        break;
                    }
                }
                if (chosen >= 0) break;
            }
            if (chosen < 0) {
                chosen = graph_.nearestCellOpen(node.path[index], 50);
                channelProblems.push_back("no free site along the route to " +
                                          (node.sink >= 0 ? problem_.sinks[node.sink].pin : std::string("a merge point")));
            }
            if (chosen >= 0) node.repeaterNodes.push_back(chosen);
        }
        node.segments = static_cast<int>(node.repeaterNodes.size()) + 1;
    }
}

void Trunk::buildOptions(const std::vector<double>& edgeInputSlew) {
    // Pad cells: every delay cell and the two weakest buffers of each threshold voltage.
    std::vector<int> padTypes;
    std::map<std::string, std::vector<std::pair<double, int>>> buffersByVt;
    for (std::size_t k = 0; k < problem_.candidates.size(); ++k) {
        const CandidateCell& candidate = problem_.candidates[k];
        if (candidate.role == "delay") padTypes.push_back(static_cast<int>(k));
        if (candidate.role == "buffer")
            buffersByVt[candidate.vt].push_back({libraries_.area(candidate.name), static_cast<int>(k)});
    }
    for (auto& [vt, list] : buffersByVt) {
        std::sort(list.begin(), list.end());
        for (std::size_t i = 0; i < std::min<std::size_t>(2, list.size()); ++i) padTypes.push_back(list[i].second);
    }

    std::vector<std::vector<int>> chains{{}};
    std::vector<std::vector<int>> frontier{{}};
    for (int length = 1; length <= 4; ++length) {
        std::vector<std::vector<int>> next;
        for (const auto& chain : frontier)
            for (std::size_t t = 0; t < padTypes.size(); ++t) {
                if (!chain.empty() && static_cast<int>(t) < std::find(padTypes.begin(), padTypes.end(), chain.back()) - padTypes.begin())
                    continue;
                std::vector<int> extended = chain;
                extended.push_back(padTypes[t]);
                next.push_back(extended);
            }
        chains.insert(chains.end(), next.begin(), next.end());
        frontier = next;
    }

    std::vector<int> launchTypes;
    for (std::size_t k = 0; k < problem_.candidates.size(); ++k)
        if (problem_.candidates[k].role == "buffer") launchTypes.push_back(static_cast<int>(k));

    double slewLimit = 0.9 * problem_.settings.maxTransitionPs;
    for (std::size_t n = 0; n < nodes.size(); ++n) {
        TreeNode& node = nodes[n];
        if (node.parent < 0) continue;
        double inputSlew = n < edgeInputSlew.size() && edgeInputSlew[n] > 0 ? edgeInputSlew[n] : 20.0;

        // Load of the launch cell: the first segment and the next input
        double pathLength = graph_.pathLengthUm(node.path) + problem_.micrometres(node.stubDbu);
        double segment = pathLength / std::max(1, node.segments);
        std::map<std::string, double> nextCapacitance;
        for (const auto& corner : problem_.corners) {
            double capacitance = 0.0;
            if (node.segments > 1) {
                const CandidateCell& repeater = problem_.candidates[node.repeater];
                capacitance = libraries_.cell(corner, repeater.name).pin(repeater.input)->riseCapacitance;
            } else if (node.sink >= 0) {
                capacitance = problem_.sinks[node.sink].capacitance.at(corner);
            } else if (!node.cellPin.empty()) {
                const ClockCell* cell = problem_.clockCell(cellOfPin(node.cellPin));
                const LibertyPin* pin = libraries_.cell(corner, cell->master).pin(nameOfPin(node.cellPin));
                capacitance = pin ? pin->riseCapacitance : 1.0;
            } else {
                for (int child : node.children) {
                    (void)child;
                    capacitance += 1.0;
                }
            }
            nextCapacitance[corner] = capacitance;
        }

        node.options.clear();
        std::map<std::pair<long long, long long>, std::size_t> seen;
        for (int launch : launchTypes) {
            const CandidateCell& launchCell = problem_.candidates[launch];
            bool fits = true;
            std::vector<double> launchLoad;
            for (const auto& corner : problem_.corners) {
                const WireCorner& wire = wires_.corner(corner);
                double load = 0.5 * (wire.horizontalCapacitance + wire.verticalCapacitance) * segment + nextCapacitance[corner];
                launchLoad.push_back(load);
                const LibertyCell& cell = libraries_.cell(corner, launchCell.name);
                const LibertyPin* output = cell.pin(launchCell.output);
                double limit = problem_.settings.maxCapacitanceFf;
                if (output && output->maxCapacitance > 0) limit = std::min(limit, output->maxCapacitance);
                if (load > limit) fits = false;
            }
            if (!fits) continue;
            if (stageSlew(launch, segment, nextCapacitance[slowCorner], slowCorner) > slewLimit) continue;

            for (const auto& chain : chains) {
                EdgeOption option;
                option.pads = chain;
                option.launch = launch;
                option.area = libraries_.area(launchCell.name);
                for (int pad : chain) option.area += libraries_.area(problem_.candidates[pad].name);
                for (std::size_t c = 0; c < problem_.corners.size(); ++c) {
                    const std::string& corner = problem_.corners[c];
                    double slew = inputSlew, delay = 0.0;
                    std::vector<int> stages = chain;
                    stages.push_back(launch);
                    for (std::size_t s = 0; s < stages.size(); ++s) {
                        const CandidateCell& stage = problem_.candidates[stages[s]];
                        const TimingArc* arc = libraries_.cell(corner, stage.name).arc(stage.input, stage.output);
                        double load = launchLoad[c];
                        if (s + 1 < stages.size()) {
                            const CandidateCell& next = problem_.candidates[stages[s + 1]];
                            load = libraries_.cell(corner, next.name).pin(next.input)->riseCapacitance + 0.2;
                        }
                        delay += arc->delay(Edge::Rise, slew, load);
                        slew = arc->transition(Edge::Rise, slew, load);
                    }
                    option.delay.push_back(delay);
                }
                auto key = std::make_pair(std::llround(option.delay[0] * 4.0), std::llround(option.delay.back() * 4.0));
                auto found = seen.find(key);
                if (found == seen.end()) {
                    seen[key] = node.options.size();
                    node.options.push_back(option);
                } else if (option.area < node.options[found->second].area) {
                    node.options[found->second] = option;
                }
            }
        }
        if (node.options.empty()) {
            EdgeOption option;
            option.launch = node.repeater;
            option.delay.assign(problem_.corners.size(), 0.0);
            node.options.push_back(option);
            slewProblems.push_back("no launch cell meets the slew limit on the edge to " +
                                   (node.sink >= 0 ? problem_.sinks[node.sink].pin : std::string("a merge point")));
        }
        std::size_t slowIndex = 0;
        for (std::size_t c = 0; c < problem_.corners.size(); ++c)
            if (problem_.corners[c] == slowCorner) slowIndex = c;
        int minimum = 0;
        for (std::size_t i = 0; i < node.options.size(); ++i) {
            const EdgeOption& option = node.options[i];
            const EdgeOption& best = node.options[minimum];
            if (option.delay[slowIndex] < best.delay[slowIndex] - 1e-9 ||
                (std::fabs(option.delay[slowIndex] - best.delay[slowIndex]) < 1e-9 && option.area < best.area))
                minimum = static_cast<int>(i);
        }
        node.minimumOption = minimum;
        if (node.optionIndex < 0 || node.optionIndex >= static_cast<int>(node.options.size())) node.optionIndex = minimum;
        node.option = node.options[node.optionIndex];
    }
}

std::vector<int> Trunk::routeBetween(const Point& from, const Point& to, long long& extraDbu) const {
    long long first = 0, second = 0;
    int start = graph_.nearestWireOpen(from, first);
    int goal = graph_.nearestWireOpen(to, second);
    extraDbu = first + second;
    return graph_.route(start, goal);
}

void Trunk::routeNet(NetworkNet& net) {
    net.route.clear();
    net.loadDistance.assign(net.loads.size(), 0.0);
    net.horizontalUm = net.verticalUm = 0.0;
    if (net.driver < 0) return;
    const NetworkPin& driver = network.pins[net.driver];
    if (driver.role == PinRole::Port && driver.cell < 0) {
        // Port locations are not in the problem, so the port is taken to sit at its first load.
        if (!net.loads.empty()) net.route.push_back(network.pinLocation(problem_, net.loads.front()));
        return;
    }

    Point current = network.pinLocation(problem_, net.driver);
    std::vector<Point> points{current};
    std::vector<bool> done(net.loads.size(), false);
    double travelled = 0.0;
    for (std::size_t visited = 0; visited < net.loads.size(); ++visited) {
        std::size_t next = 0;
        long long nearest = std::numeric_limits<long long>::max();
        for (std::size_t k = 0; k < net.loads.size(); ++k) {
            if (done[k]) continue;
            long long distance = manhattan(current, network.pinLocation(problem_, net.loads[k]));
            if (distance < nearest) {
                nearest = distance;
                next = k;
            }
        }
        done[next] = true;
        int loadPin = net.loads[next];
        Point target = network.pinLocation(problem_, loadPin);
        std::vector<Point> leg{current};
        const NetworkPin& load = network.pins[loadPin];
        if (manhattan(current, target) > 2 * graph_.pitch()) {
            long long startDistance = 0;
            int start = graph_.nearestWireOpen(current, startDistance);
            int goal = -1;
            long long stubLength = 0;
            if (load.sink >= 0) goal = graph_.stub(target, problem_.sinks[load.sink].side, stubLength);
            else goal = graph_.nearestWireOpen(target, stubLength);
            std::vector<int> path = graph_.route(start, goal);
            if (path.empty()) {
                channelProblems.push_back("no channel route for net " + net.name + " to " + load.name);
            } else {
                for (const Point& corner : graph_.corners(path)) appendManhattan(leg, corner);
            }
        }
        appendManhattan(leg, target);
        for (std::size_t i = 1; i < leg.size(); ++i) {
            double dx = problem_.micrometres(std::llabs(leg[i].x - leg[i - 1].x));
            double dy = problem_.micrometres(std::llabs(leg[i].y - leg[i - 1].y));
            net.horizontalUm += dx;
            net.verticalUm += dy;
            travelled += dx + dy;
            appendManhattan(points, leg[i]);
        }
        net.loadDistance[next] = travelled;
        current = target;
    }
    net.route = points;
}

int Trunk::addNewCell(int candidate, const Point& point, const std::string& role, int edge, int& inputPin,
                      int& outputPin) {
    const CandidateCell& cell = problem_.candidates[candidate];
    NetworkCell item;
    item.name = "kcts_" + std::to_string(edge) + "_" + role;
    item.master = cell.name;
    item.role = role;
    item.isNew = true;
    item.location = point;
    item.widthSites = cell.widthSites;
    item.edge = edge;
    network.cells.push_back(item);
    int index = static_cast<int>(network.cells.size()) - 1;
    inputPin = network.addPin(item.name + "/" + cell.input, PinRole::CellInput, index, cell.input, -1);
    outputPin = network.addPin(item.name + "/" + cell.output, PinRole::CellOutput, index, cell.output, -1);
    network.cells[index].inputs.push_back(inputPin);
    network.cells[index].outputs.push_back(outputPin);
    return index;
}

int Trunk::addNet(const std::string& name, int driver, bool isNew) {
    NetworkNet net;
    net.name = name;
    net.isNew = isNew;
    net.driver = driver;
    network.nets.push_back(net);
    int index = static_cast<int>(network.nets.size()) - 1;
    network.pins[driver].net = index;
    return index;
}

void Trunk::connect(int net, int load) {
    network.nets[net].loads.push_back(load);
    network.pins[load].net = net;
}

void Trunk::realise() {
    network = Network{};
    disconnected.clear();
    edgeInputPin_.clear();
    sinkPin_.clear();
    legalisationShift.clear();

    // Start clock network
    for (const auto& clockCell : problem_.clockCells) {
        NetworkCell item;
        item.name = clockCell.name;
        item.master = clockCell.master;
        item.role = clockCell.role;
        item.origin = clockCell.origin;
        item.location = clockCell.origin;
        item.orient = clockCell.orient;
        for (const auto& move : moves)
            if (move.cell == clockCell.name) {
                item.origin = move.origin;
                item.location = move.origin;
                item.orient = move.orient;
                item.moved = true;
            }
        network.cells.push_back(item);
        int index = static_cast<int>(network.cells.size()) - 1;
        for (const auto& pin : clockCell.pins) {
            bool output = pin.direction == "output";
            int pinIndex = network.addPin(clockCell.name + "/" + pin.name, output ? PinRole::CellOutput : PinRole::CellInput,
                                          index, pin.name, -1);
            if (output) network.cells[index].outputs.push_back(pinIndex);
            else network.cells[index].inputs.push_back(pinIndex);
        }
    }
    for (std::size_t k = 0; k < problem_.sinks.size(); ++k)
        sinkPin_[static_cast<int>(k)] = network.addPin(problem_.sinks[k].pin, PinRole::Sink, -1, "", static_cast<int>(k));

    std::set<std::string> leafPins;
    for (const auto& node : nodes) {
        if (node.sink >= 0) leafPins.insert(problem_.sinks[node.sink].pin);
        if (!node.cellPin.empty()) leafPins.insert(node.cellPin);
    }
    std::map<std::string, int> startNet;
    for (const auto& net : problem_.clockNets) {
        int driver = network.findPin(net.driver);
        if (driver < 0) driver = network.addPin(net.driver, net.driver.find('/') == std::string::npos ? PinRole::Port : PinRole::CellOutput, -1, "", -1);
        int index = addNet(net.name, driver, false);
        startNet[net.name] = index;
        for (const auto& load : net.loads) {
            if (leafPins.count(load)) {
                disconnected.push_back(load);
                continue;
            }
            int pin = network.findPin(load);
            if (pin < 0) pin = network.addPin(load, PinRole::CellInput, -1, "", -1);
            connect(index, pin);
        }
    }
    // Sinks listed under a tree net but missing from its loads are connected by the trunk all the same.
    for (const auto& node : nodes)
        if (node.sink >= 0 && std::find(disconnected.begin(), disconnected.end(), problem_.sinks[node.sink].pin) == disconnected.end()) {
            int pin = sinkPin_[node.sink];
            if (network.pins[pin].net >= 0) disconnected.push_back(problem_.sinks[node.sink].pin);
        }

    // Tree edges
    std::function<void(int, int)> buildEdge = [&](int nodeIndex, int parentNet) {
        TreeNode& node = nodes[nodeIndex];
        const TreeNode& parent = nodes[node.parent];
        int anchor = graph_.nearestCellOpen(parent.graphNode, 200);
        Point startPoint = anchor >= 0 ? graph_.centre(anchor) : parent.point;

        int currentNet = parentNet;
        bool first = true;
        std::vector<int> stages = node.option.pads;
        stages.push_back(node.option.launch);
        std::string prefix = "kcts_" + std::to_string(nodeIndex) + "_";
        int netNumber = 0;
        for (std::size_t s = 0; s < stages.size(); ++s) {
            int input = -1, output = -1;
            bool launch = s + 1 == stages.size();
            addNewCell(stages[s], startPoint, launch ? "launch" : "pad" + std::to_string(s), nodeIndex, input, output);
            connect(currentNet, input);
            if (first) edgeInputPin_[nodeIndex] = input;
            first = false;
            currentNet = addNet(prefix + "net" + std::to_string(netNumber++), output, true);
        }
        for (std::size_t r = 0; r < node.repeaterNodes.size(); ++r) {
            int input = -1, output = -1;
            addNewCell(node.repeater, graph_.centre(node.repeaterNodes[r]), "repeater" + std::to_string(r), nodeIndex,
                       input, output);
            connect(currentNet, input);
            currentNet = addNet(prefix + "net" + std::to_string(netNumber++), output, true);
        }
        if (node.sink >= 0) {
            connect(currentNet, sinkPin_[node.sink]);
        } else if (!node.cellPin.empty()) {
            connect(currentNet, network.findPin(node.cellPin));
        } else {
            for (int child : node.children) buildEdge(child, currentNet);
        }
    };
    for (const auto& tree : trees) {
        int net = startNet.at(tree.net);
        for (int child : nodes[tree.root].children) buildEdge(child, net);
    }
    for (auto& net : network.nets)
        if (!net.isNew) {
            const ClockNet* original = nullptr;
            for (const auto& item : problem_.clockNets)
                if (item.name == net.name) original = &item;
            for (int load : net.loads)
                if (original && std::find(original->loads.begin(), original->loads.end(), network.pins[load].name) == original->loads.end())
                    net.addedLoads.push_back(load);
        }

    // Legal sites
    FreeSpace space(problem_);
    std::vector<char> placed(network.cells.size(), 0);
    for (std::size_t c = 0; c < network.cells.size(); ++c) {
        NetworkCell& cell = network.cells[c];
        auto found = pinned.find(cell.name);
        if (!cell.isNew || found == pinned.end() || found->second.master != cell.master) continue;
        if (!space.reserve(found->second.origin, cell.widthSites)) continue;
        cell.origin = found->second.origin;
        cell.orient = found->second.orient;
        cell.location = Point{cell.origin.x + cell.widthSites * problem_.geometry.siteWidth / 2,
                              cell.origin.y + problem_.geometry.siteHeight / 2};
        legalisationShift[static_cast<int>(c)] = 0;
        placed[c] = 1;
    }
    for (std::size_t c = 0; c < network.cells.size(); ++c) {
        NetworkCell& cell = network.cells[c];
        if (!cell.isNew || placed[c]) continue;
        Point origin;
        std::string orient;
        long long displacement = 0;
        if (!space.place(cell.location, cell.widthSites, origin, orient, displacement))
            fail(20, "no free legal site for " + cell.name + " (" + cell.master + ")");
        cell.origin = origin;
        cell.orient = orient;
        legalisationShift[static_cast<int>(c)] = displacement;
        cell.location = Point{origin.x + cell.widthSites * problem_.geometry.siteWidth / 2,
                              origin.y + problem_.geometry.siteHeight / 2};
    }

    // Routes
    for (auto& net : network.nets) routeNet(net);
}

std::vector<int> Trunk::edgesAbove(int nodeIndex) const {
    std::vector<int> result;
    for (int n = nodeIndex; n >= 0 && nodes[n].parent >= 0; n = nodes[n].parent) result.push_back(n);
    return result;
}

std::vector<int> Trunk::pathEdges(int sink, const Mode& mode) const {
    std::vector<int> pins;
    return tracePath(sink, mode, pins);
}

std::vector<int> Trunk::tracePath(int sink, const Mode& mode, std::vector<int>& pins) const {
    std::vector<int> active = activeInputs(context_, network, mode);
    std::set<int> edges;
    pins.clear();
    int pin = sinkPin_.at(sink);
    for (int depth = 0; pin >= 0 && depth < 100000; ++depth) {
        pins.push_back(pin);
        int net = network.pins[pin].net;
        if (net < 0) break;
        int driver = network.nets[net].driver;
        if (driver < 0) break;
        int cell = network.pins[driver].cell;
        if (cell < 0) break;
        pins.push_back(driver);
        if (network.cells[cell].edge >= 0) edges.insert(network.cells[cell].edge);
        const NetworkCell& item = network.cells[cell];
        if (item.inputs.empty()) break;
        int next = active[cell] >= 0 ? active[cell] : -1;
        if (next < 0) {
            const LibertyCell& liberty = context_.libraries.cell(problem_.corners.front(), item.master);
            for (int input : item.inputs) {
                int inputNet = network.pins[input].net;
                if (inputNet < 0 || network.nets[inputNet].driver < 0) continue;
                if (!liberty.arc(network.pins[input].cellPin, network.pins[driver].cellPin)) continue;
                next = input;
                break;
            }
        }
        pin = next;
    }
    std::reverse(pins.begin(), pins.end());
    return std::vector<int>(edges.begin(), edges.end());
}

}  // namespace kcts
