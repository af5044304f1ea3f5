#include "planner.hpp"

#include "errors.hpp"
#include "json_reader.hpp"
#include "json_writer.hpp"
#include "linear_program.hpp"

#include <algorithm>
#include <cstdlib>
#include <cmath>
#include <functional>
#include <iomanip>
#include <limits>
#include <set>
#include <sstream>
#include <tuple>

namespace kcts {

namespace {

// Band below the tolerance in which a planned entry is still flagged
constexpr double kFlagGuardPs = 1.5;
// Cost of every ps that a sink ends away from the arrival that a netlist drop asks for, above the fit's worst-skew and
// padding terms
constexpr double kDropTrackWeight = 2.0;

double directionWeight(const WireModel& wires, const std::string& corner, bool horizontal) {
    const WireCorner& wire = wires.corner(corner);
    return horizontal ? std::sqrt(wire.horizontalResistance * wire.horizontalCapacitance)
                      : std::sqrt(wire.verticalResistance * wire.verticalCapacitance);
}

// A plain decimal without sign or leading zero
bool parseIndex(const std::string& text, int& value) {
    if (text.empty() || text.size() > 9 || text.find_first_not_of("0123456789") != std::string::npos) return false;
    if (text.size() > 1 && text[0] == '0') return false;
    value = std::stoi(text);
    return true;
}

// kcts_N_launch, kcts_N_padJ or kcts_N_repeaterM
bool parseCellName(const std::string& name, EarlierCell& cell) {
    if (name.rfind("kcts_", 0) != 0) return false;
    std::size_t second = name.find('_', 5);
    if (second == std::string::npos || !parseIndex(name.substr(5, second - 5), cell.edge)) return false;
    std::string role = name.substr(second + 1);
    if (role == "launch") {
        cell.role = role;
        cell.index = 0;
        return true;
    }
    for (const char* prefix : {"pad", "repeater"}) {
        std::size_t length = std::string(prefix).size();
        if (role.compare(0, length, prefix) == 0 && parseIndex(role.substr(length), cell.index)) {
            cell.role = prefix;
            return true;
        }
    }
    return false;
}

// Least and most that an edge's options change its delay at a corner, against the option in use
std::pair<double, double> optionRange(const TreeNode& node, int corner) {
    double low = 0.0, high = 0.0;
    for (const auto& option : node.options) {
        low = std::min(low, option.delay[corner] - node.option.delay[corner]);
        high = std::max(high, option.delay[corner] - node.option.delay[corner]);
    }
    return {low, high};
}

}  // namespace

PreviousPlan readPrevious(const std::string& file) {
    JsonDocument document(file);
    document.checkFormat("kcts-changes", 1);
    JsonNode top = document.root();
    PreviousPlan previous;
    previous.file = file;
    previous.design = top["design"].text();

    JsonNode cells = top["cells"];
    std::set<std::string> names;
    for (std::size_t i = 0; i < cells.size(); ++i) {
        JsonNode item = cells.at(i);
        EarlierCell cell;
        cell.site.name = item["name"].text();
        cell.site.master = item["master"].text();
        cell.site.orient = item["orient"].text();
        JsonNode origin = item["origin"];
        if (!origin.isArray() || origin.size() != 2) origin.error("expected [x, y]");
        cell.site.origin = Point{origin.at(0).integer(), origin.at(1).integer()};
        if (!parseCellName(cell.site.name, cell))
            item["name"].error(cell.site.name + " is not a trunk cell name (kcts_N_launch, kcts_N_padJ or kcts_N_repeaterM)");
        if (!names.insert(cell.site.name).second) item["name"].error(cell.site.name + " is listed twice");
        previous.cells.push_back(cell);
    }

    JsonNode nets = top["nets"];
    for (std::size_t i = 0; i < nets.size(); ++i) {
        JsonNode item = nets.at(i);
        previous.nets.push_back(EarlierNet{item["name"].text(), item["driver"].text(), item["loads"].texts()});
    }

    JsonNode predicted = top["predicted"];
    for (std::size_t i = 0; i < predicted.size(); ++i) {
        JsonNode item = predicted.at(i);
        if (item["edge"].text() != "rise") continue;
        previous.errors[{item["pin"].text(), item["mode"].text(), item["corner"].text()}] =
            item["arrival_ps"].number() - item["target_ps"].number();
    }

    JsonNode flagged = top["flagged"];
    for (std::size_t i = 0; i < flagged.size(); ++i) {
        JsonNode item = flagged.at(i);
        std::string pin = item["pin"].text(), mode = item["mode"].text(), corner = item["corner"].text();
        double error = item["error_ps"].number();
        if (!item.has("to")) previous.reasons[{pin, mode, corner}] = item["reason"].text();
        else if (error > 0.0) previous.pairExcess[{pin, item["to"].text(), mode, corner}] = error;
    }

    JsonNode summary = top["summary"];
    for (const auto& [key, table] : {std::make_pair("skew_ps", &previous.skew), std::make_pair("insertion_ps", &previous.insertion)}) {
        JsonNode byMode = summary[key];
        for (const auto& mode : byMode.keys()) (*table)[mode] = byMode[mode].numberMap();
    }
    return previous;
}

Planner::Planner(const Problem& problem, const Libraries& libraries, int threads)
    : problem_(problem), libraries_(libraries), wires_(problem), targets_(problem), threads_(std::max(1, threads)) {}

void Planner::computeFloors(const std::vector<std::vector<std::vector<double>>>& slews) { floors_ = floorsAt(slews); }

void Planner::chooseOptions(const Schedule& schedule) {
    for (const auto& [edge, option] : schedule.choice) {
        TreeNode& node = trunk_->nodes[edge];
        node.optionIndex = option;
        node.option = node.options[option];
    }
}

double Planner::plannedSlewLimit() const { return problem_.settings.plannedTransitionPs(); }

// Worst slew at any load of each net, over both edges, every mode and corner
std::vector<double> Planner::netWorstSlews() const {
    const Network& network = trunk_->network;
    std::vector<double> worst(network.nets.size(), 0.0);
    for (const auto& modeTimings : times_.timing)
        for (const auto& timing : modeTimings)
            for (std::size_t n = 0; n < network.nets.size(); ++n)
                for (int load : network.nets[n].loads)
                    for (int e = 0; e < 2; ++e)
                        if (timing.pins[load].reached[e]) worst[n] = std::max(worst[n], timing.pins[load].slew[e]);
    return worst;
}

// Total slew above the planned limit over the trunk's nets
double Planner::slewExcess() const {
    double total = 0.0;
    for (double slew : netWorstSlews()) total += std::max(0.0, slew - plannedSlewLimit());
    return total;
}

bool Planner::repairElectrical(bool entryWindow) {
    const Network& network = trunk_->network;
    const Settings& settings = problem_.settings;
    std::vector<double> worstSlew = netWorstSlews();
    std::vector<char> overloaded(network.nets.size(), 0);
    for (const auto& modeTimings : times_.timing)
        for (const auto& timing : modeTimings)
            for (const auto& overload : timing.overloads) overloaded[overload.net] = 1;
    bool changed = false;
    for (std::size_t n = 0; n < network.nets.size(); ++n) {
        double limit = entryWindow ? plannedSlewLimit() : settings.maxTransitionPs;
        if (entryWindow)
            for (int load : network.nets[n].loads) {
                int sink = network.pins[load].sink;
                if (sink >= 0 && problem_.sinks[sink].isEntry()) limit = std::min(limit, settings.entrySlewHighPs);
            }
        if (worstSlew[n] <= limit && !overloaded[n]) continue;

        // Give a launch to the edge with the most wire below it that starts on this net, one at a time, to keep
        // stages few.
        int heaviest = -1;
        double heaviestLength = -1.0;
        auto found = trunk_->netEdges.find(static_cast<int>(n));
        if (found != trunk_->netEdges.end())
            for (int edge : found->second) {
                if (trunk_->nodes[edge].needsLaunch || waived_.count(edge) || !repairable(edge)) continue;
                double length = trunk_->wireBelow(edge);
                if (length > heaviestLength) {
                    heaviestLength = length;
                    heaviest = edge;
                }
            }
        if (heaviest >= 0) {
            trunk_->nodes[heaviest].needsLaunch = true;
            trunk_->nodes[heaviest].optionIndex = -1;
            lastRepair_ = heaviest;
            lastRepeaters_ = -1;
        } else {
            // Every edge on the net has its own launch already, so the wire of the edge that drives the net is
            // split by one more repeater.
            int driverCell = network.nets[n].driver >= 0 ? network.pins[network.nets[n].driver].cell : -1;
            int edge = driverCell >= 0 && network.cells[driverCell].isNew ? network.cells[driverCell].edge : -1;
            if (edge < 0 || waivedRepeaters_.count(edge) || !repairable(edge)) continue;
            const std::string& role = network.cells[driverCell].role;
            if (role != "launch" && role.rfind("repeater", 0) != 0) continue;
            int count = static_cast<int>(trunk_->nodes[edge].repeaterNodes.size());
            double span = trunk_->longestSpanUm(edge);
            trunk_->changeRepeaters(edge, count + 1);
            if (static_cast<int>(trunk_->nodes[edge].repeaterNodes.size()) <= count) {
                waivedRepeaters_.insert(edge);
                continue;
            }

            // Where cells are blocked along the route, the new repeater slides to a free site beside the others
            // and leaves the longest wire as it was. When that wire is too long for one stage, the repeater is
            // taken off again and the channel is reported.
            if (trunk_->longestSpanUm(edge) >= span - 1e-6 && trunk_->repeaterSlew(span) > limit) {
                trunk_->changeRepeaters(edge, count);
                waivedRepeaters_.insert(edge);
                const TreeNode& node = trunk_->nodes[edge];
                std::ostringstream text;
                text << "no free site splits the " << std::fixed << std::setprecision(1) << span << " um of wire to "
                     << (node.sink >= 0 ? problem_.sinks[node.sink].pin : std::string("a merge point"));
                trunk_->channelProblems.push_back(text.str());
                continue;
            }
            lastRepair_ = edge;
            lastRepeaters_ = count;
        }
        changed = true;
        if (entryWindow) return true;
    }
    return changed;
}

// How far either edge's slew at an entry lies outside the entry slew window, where the window holds: at the
// corner named slow, or at every corner when there is none.
double Planner::entrySlewMiss(int sink, int mode, int corner) const {
    if (!problem_.sinks[sink].isEntry() || !times_.clocked[mode][corner][sink]) return 0.0;
    bool named = std::find(problem_.corners.begin(), problem_.corners.end(), "slow") != problem_.corners.end();
    if (named && problem_.corners[corner] != "slow") return 0.0;
    const PinTiming& pin = times_.timing[mode][corner].pins[trunk_->sinkPin(sink)];
    double miss = 0.0;
    for (int e = 0; e < 2; ++e)
        if (pin.reached[e])
            miss = std::max({miss, pin.slew[e] - problem_.settings.entrySlewHighPs, problem_.settings.entrySlewLowPs - pin.slew[e]});
    return miss;
}

std::vector<std::vector<double>> Planner::edgeSlews(Edge edge) const {
    std::vector<std::vector<double>> result(trunk_->nodes.size(), std::vector<double>(problem_.corners.size(), 0.0));
    for (std::size_t n = 0; n < trunk_->nodes.size(); ++n) {
        int pin = trunk_->edgeInputPin(static_cast<int>(n));
        if (pin < 0) continue;
        for (std::size_t m = 0; m < problem_.modes.size(); ++m)
            for (std::size_t c = 0; c < problem_.corners.size(); ++c) {
                // Menus time the rising edge, which every non-inverting trunk carries from the root's rising edge.
                // The falling edge's slews serve the entry slew window only.
                const PinTiming& timing = times_.timing[m][c].pins[pin];
                int e = static_cast<int>(edge);
                if (timing.reached[e]) result[n][c] = std::max(result[n][c], timing.slew[e]);
            }
    }
    return result;
}

std::vector<std::vector<double>> Planner::realisedSkew() const {
    std::vector<std::vector<double>> worst(problem_.modes.size(), std::vector<double>(problem_.corners.size(), 0.0));
    for (const auto& pair : targets_.pinPairs()) {
        int m = pair.mode, c = pair.corner;
        if (!times_.clocked[m][c][pair.fromSink] || !times_.clocked[m][c][pair.toSink]) continue;
        Window range = targets_.skewRange(pair, times_.arrival[m][c][pair.fromSink], times_.arrival[m][c][pair.toSink],
                                          times_.slew[m][c][pair.fromSink], times_.slew[m][c][pair.toSink]);
        worst[m][c] = std::max(worst[m][c], std::max(std::fabs(range.low), std::fabs(range.high)));
    }
    return worst;
}

std::vector<std::vector<double>> Planner::floorsAt(const std::vector<std::vector<std::vector<double>>>& slews) const {
    std::vector<std::vector<double>> result(problem_.modes.size(), std::vector<double>(problem_.corners.size(), 0.0));
    for (std::size_t m = 0; m < problem_.modes.size(); ++m)
        for (std::size_t c = 0; c < problem_.corners.size(); ++c) {
            auto bounds = targets_.bounds(static_cast<int>(m), static_cast<int>(c), slews[m][c]);
            result[m][c] = Targets::floor(bounds, static_cast<int>(problem_.sinks.size()), nullptr);
        }
    return result;
}

double Planner::capOverrun() const {
    double worst = -1e30;
    for (std::size_t m = 0; m < problem_.modes.size(); ++m)
        for (std::size_t c = 0; c < problem_.corners.size(); ++c) {
            double cap = problem_.settings.insertionCapPs.at(problem_.modes[m].name).at(problem_.corners[c]);
            for (std::size_t k = 0; k < problem_.sinks.size(); ++k) {
                if (!times_.clocked[m][c][k]) continue;
                double total = times_.arrival[m][c][k] +
                               internalLatency(problem_, targets_, static_cast<int>(k), static_cast<int>(m), static_cast<int>(c),
                                               times_.slew[m][c][k]);
                worst = std::max(worst, total - cap);
            }
        }
    return worst;
}

void Planner::realiseAndRepair() {
    // Cells that stay keep their sites from one realisation to the next, so the rounds see steady wires.
    trunk_->pinCurrentCells();
    trunk_->realise();
    times_ = collectSinkTimes(*trunk_, targets_, threads_);
    // Hard limits first, then the planned slew limit and the entry slew window wherever they cost no insertion
    // beyond the cap
    for (int attempt = 0; attempt < 64 && repairElectrical(false); ++attempt) {
        trunk_->buildOptions(edgeSlews(Edge::Rise), edgeSlews(Edge::Fall));
        trunk_->realise();
        times_ = collectSinkTimes(*trunk_, targets_, threads_);
    }
    for (int attempt = 0; attempt < 64; ++attempt) {
        double before = capOverrun();
        if (!repairElectrical(true)) break;
        trunk_->buildOptions(edgeSlews(Edge::Rise), edgeSlews(Edge::Fall));
        trunk_->realise();
        times_ = collectSinkTimes(*trunk_, targets_, threads_);
        double margin = 0.25 * problem_.settings.tolerancePs;
        if (capOverrun() > std::max(before, -margin)) {
            if (lastRepeaters_ >= 0) {
                trunk_->changeRepeaters(lastRepair_, lastRepeaters_);
                waivedRepeaters_.insert(lastRepair_);
            } else {
                trunk_->nodes[lastRepair_].needsLaunch = false;
                trunk_->nodes[lastRepair_].optionIndex = -1;
                waived_.insert(lastRepair_);
            }
            trunk_->buildOptions(edgeSlews(Edge::Rise), edgeSlews(Edge::Fall));
            trunk_->realise();
            times_ = collectSinkTimes(*trunk_, targets_, threads_);
        }
    }

    // An entry whose slew still passes the window gets one more repeater on its edge, where that costs no insertion
    // beyond the cap and brings the slew down.
    for (int attempt = 0; attempt < 16; ++attempt) {
        int worstNode = -1, worstSink = -1;
        double worstSlew = problem_.settings.entrySlewHighPs + 0.5;
        for (std::size_t n = 0; n < trunk_->nodes.size(); ++n) {
            const TreeNode& node = trunk_->nodes[n];
            if (node.sink < 0 || !problem_.sinks[node.sink].isEntry() || node.option.launch < 0 || split_.count(static_cast<int>(n)) ||
                !repairable(static_cast<int>(n)))
                continue;
            for (std::size_t m = 0; m < problem_.modes.size(); ++m)
                for (std::size_t c = 0; c < problem_.corners.size(); ++c)
                    if (times_.clocked[m][c][node.sink] && times_.slew[m][c][node.sink] > worstSlew) {
                        worstSlew = times_.slew[m][c][node.sink];
                        worstNode = static_cast<int>(n);
                        worstSink = node.sink;
                    }
        }
        if (worstNode < 0) break;
        double before = capOverrun();
        int count = static_cast<int>(trunk_->nodes[worstNode].repeaterNodes.size());
        split_.insert(worstNode);
        trunk_->changeRepeaters(worstNode, count + 1);
        trunk_->buildOptions(edgeSlews(Edge::Rise), edgeSlews(Edge::Fall));
        trunk_->realise();
        times_ = collectSinkTimes(*trunk_, targets_, threads_);
        double after = 0.0;
        for (std::size_t m = 0; m < problem_.modes.size(); ++m)
            for (std::size_t c = 0; c < problem_.corners.size(); ++c)
                if (times_.clocked[m][c][worstSink]) after = std::max(after, times_.slew[m][c][worstSink]);
        if (capOverrun() > std::max(before, -0.25 * problem_.settings.tolerancePs) || after >= worstSlew) {
            trunk_->changeRepeaters(worstNode, count);
            trunk_->buildOptions(edgeSlews(Edge::Rise), edgeSlews(Edge::Fall));
            trunk_->realise();
            times_ = collectSinkTimes(*trunk_, targets_, threads_);
        }
    }
    sizeEntryRepeaters();
}

// Repeaters are all of one strong master, so an entry behind one can end below the slew window (a1: 7.7 ps behind
// a BUFx12f 5 um away). Each such edge tries every other buffer for its repeaters and keeps the one that brings
// the entry's slews nearest the window, with no net above the planned limit and no insertion beyond the cap.
void Planner::sizeEntryRepeaters() {
    auto windowMiss = [&](int sink) {
        double miss = 0.0;
        for (std::size_t m = 0; m < problem_.modes.size(); ++m)
            for (std::size_t c = 0; c < problem_.corners.size(); ++c)
                miss = std::max(miss, entrySlewMiss(sink, static_cast<int>(m), static_cast<int>(c)));
        return miss;
    };
    auto worstNetSlew = [&]() {
        double worst = 0.0;
        for (double slew : netWorstSlews()) worst = std::max(worst, slew);
        return worst;
    };
    auto retime = [&](bool menus) {
        if (menus) trunk_->buildOptions(edgeSlews(Edge::Rise), edgeSlews(Edge::Fall));
        trunk_->realise();
        times_ = collectSinkTimes(*trunk_, targets_, threads_);
    };
    for (std::size_t n = 0; n < trunk_->nodes.size(); ++n) {
        TreeNode& node = trunk_->nodes[n];
        if (node.sink < 0 || !problem_.sinks[node.sink].isEntry() || node.repeaterNodes.empty() || !repairable(static_cast<int>(n)))
            continue;
        double bestMiss = windowMiss(node.sink);
        if (bestMiss <= 1e-6) continue;

        // once for each count of repeaters on the edge
        auto tried = sizedRepeaters_.find(static_cast<int>(n));
        if (tried != sizedRepeaters_.end() && tried->second == node.repeaterNodes.size()) continue;
        sizedRepeaters_[static_cast<int>(n)] = node.repeaterNodes.size();
        const int original = node.repeater;
        const double capBefore = capOverrun();
        const double slewLimit = std::max(plannedSlewLimit(), worstNetSlew());
        int best = original;
        for (std::size_t k = 0; k < problem_.candidates.size(); ++k) {
            if (static_cast<int>(k) == original || problem_.candidates[k].role != "buffer") continue;
            trunk_->nodes[n].repeater = static_cast<int>(k);
            retime(false);
            double miss = windowMiss(node.sink);
            if (miss < bestMiss - 0.05 && worstNetSlew() <= slewLimit + 1e-6 &&
                capOverrun() <= std::max(capBefore, -0.25 * problem_.settings.tolerancePs)) {
                bestMiss = miss;
                best = static_cast<int>(k);
            }
        }
        trunk_->nodes[n].repeater = best;
        retime(true);
    }
}

void Planner::realisedSlack(std::vector<std::vector<double>>& tns, std::map<std::tuple<int, int, int, int>, double>& holdWorst,
                            std::vector<double>* pairHold) const {
    // Setup and hold of the realised arrivals, with the derate on the trunk that the two ends do not share
    const int modes = static_cast<int>(problem_.modes.size());
    const int corners = static_cast<int>(problem_.corners.size());
    const int sinks = static_cast<int>(problem_.sinks.size());
    const double late = problem_.settings.derateLate - 1.0, early = 1.0 - problem_.settings.derateEarly;
    std::vector<std::vector<std::vector<int>>> pathPins(modes, std::vector<std::vector<int>>(sinks));
    for (int m = 0; m < modes; ++m)
        for (int k = 0; k < sinks; ++k)
            if (problem_.sinks[k].modes.count(problem_.modes[m].name)) trunk_->tracePath(k, problem_.modes[m], pathPins[m][k]);
    auto unshared = [&](int m, int c, int first, int second) {
        const std::vector<int>& a = pathPins[m][first];
        const std::vector<int>& b = pathPins[m][second];
        std::size_t common = 0;
        while (common < a.size() && common < b.size() && a[common] == b[common]) ++common;
        double split = 0.0;
        if (common > 0) {
            const PinTiming& pin = times_.timing[m][c].pins[a[common - 1]];
            split = std::max(pin.arrival[0], pin.arrival[1]);
        }
        return times_.arrival[m][c][first] - split;
    };
    tns.assign(modes, std::vector<double>(corners, 0.0));
    holdWorst.clear();
    if (pairHold) pairHold->assign(targets_.pinPairs().size(), std::numeric_limits<double>::quiet_NaN());
    for (std::size_t i = 0; i < targets_.pinPairs().size(); ++i) {
        const PinPair& pair = targets_.pinPairs()[i];
        int m = pair.mode, c = pair.corner;
        if (!times_.clocked[m][c][pair.fromSink] || !times_.clocked[m][c][pair.toSink]) continue;
        double offset = times_.arrival[m][c][pair.toSink] - times_.arrival[m][c][pair.fromSink];
        double launch = unshared(m, c, pair.fromSink, pair.toSink), capture = unshared(m, c, pair.toSink, pair.fromSink);
        double setup = pair.setupPs + offset - late * launch - early * capture;
        double hold = pair.holdPs - offset - late * capture - early * launch;
        tns[m][c] += std::min(0.0, setup);
        if (pairHold) (*pairHold)[i] = hold;
        auto key = std::make_tuple(m, c, pair.fromSink, pair.toSink);
        auto found = holdWorst.find(key);
        if (found == holdWorst.end() || hold < found->second) holdWorst[key] = hold;
    }
}

double Planner::realisedObjective() const { return realisedQuality() + realisedTracking(); }

double Planner::realisedTracking() const {
    // Distance from the scheduled targets, apart from one common offset per mode and corner
    double total = 0.0;
    for (std::size_t m = 0; m < problem_.modes.size(); ++m)
        for (std::size_t c = 0; c < problem_.corners.size(); ++c) {
            std::vector<double> differences;
            for (std::size_t k = 0; k < problem_.sinks.size(); ++k)
                if (times_.clocked[m][c][k]) differences.push_back(times_.arrival[m][c][k] - schedule_.target[m][c][k]);
            if (differences.empty()) continue;
            double mean = 0.0;
            for (double value : differences) mean += value / double(differences.size());
            for (double value : differences) total += 0.1 * std::fabs(value - mean);
        }
    return total;
}

double Planner::realisedQuality() const {
    const int modes = static_cast<int>(problem_.modes.size());
    const int corners = static_cast<int>(problem_.corners.size());
    double total = 0.0;

    // Skew above target and insertion above cap
    std::vector<std::vector<double>> excess(modes, std::vector<double>(corners, 0.0));
    for (const auto& pair : targets_.pinPairs()) {
        int m = pair.mode, c = pair.corner;
        if (!times_.clocked[m][c][pair.fromSink] || !times_.clocked[m][c][pair.toSink]) continue;
        Window range = targets_.skewRange(pair, times_.arrival[m][c][pair.fromSink], times_.arrival[m][c][pair.toSink],
                                          times_.slew[m][c][pair.fromSink], times_.slew[m][c][pair.toSink]);
        double target = problem_.settings.skewTargetPs.at(problem_.modes[m].name).at(problem_.corners[c]);
        excess[m][c] = std::max(excess[m][c], std::max(std::fabs(range.low), std::fabs(range.high)) - target);
    }
    for (int m = 0; m < modes; ++m)
        for (int c = 0; c < corners; ++c) total += 1.0e4 * excess[m][c];
    total += 1.0e5 * std::max(0.0, capOverrun());

    // Insertion below the cap, a little, so the rounds do not drift up
    for (int m = 0; m < modes; ++m)
        for (int c = 0; c < corners; ++c) {
            double latest = 0.0;
            for (std::size_t k = 0; k < problem_.sinks.size(); ++k)
                if (times_.clocked[m][c][k])
                    latest = std::max(latest, times_.arrival[m][c][k] + internalLatency(problem_, targets_, static_cast<int>(k), m, c,
                                                                                         times_.slew[m][c][k]));
            total += 0.5 * latest;
        }

    // Distance from the arrivals that a netlist drop asks for
    if (!dropArrivals_.empty())
        for (int m = 0; m < modes; ++m)
            for (int c = 0; c < corners; ++c)
                for (std::size_t k = 0; k < problem_.sinks.size(); ++k)
                    if (times_.clocked[m][c][k]) total += kDropTrackWeight * std::fabs(times_.arrival[m][c][k] - dropArrivals_[m][c][k]);

    // Setup TNS, never below the balanced fit's, and hold below its margin
    std::vector<std::vector<double>> tns;
    std::map<std::tuple<int, int, int, int>, double> holdWorst;
    realisedSlack(tns, holdWorst);
    for (int m = 0; m < modes; ++m)
        for (int c = 0; c < corners; ++c) {
            total -= tns[m][c];
            if (!schedule_.tnsUnscheduled.empty() && tns[m][c] < schedule_.tnsUnscheduled[m][c])
                total += 1.0e3 * (schedule_.tnsUnscheduled[m][c] - tns[m][c]);
        }
    for (const auto& [key, slack] : holdWorst) total += 2.0 * std::max(0.0, problem_.settings.holdMarginPs - slack);

    return total;
}

void Planner::polish(bool sameWidth) {
    // Swaps of pad and launch masters, timed in place, keep what brings the realised trunk nearest its plan. With
    // sameWidth only masters of the same width are tried, so the cells stay legal where they are.
    // A swap may not add slew above the planned limit.
    double current = realisedObjective();
    double currentExcess = slewExcess();
    for (int sweep = 0; sweep < 6; ++sweep) {
        bool improved = false;
        for (auto& [edge, cells] : trunk_->edgeCells) {
            TreeNode& node = trunk_->nodes[edge];
            if (node.optionIndex < 0) continue;
            if (!editable_.empty() && !editable_.count(edge)) continue;
            const EdgeOption& held = node.options[node.optionIndex];
            std::vector<std::pair<double, int>> near;
            for (std::size_t o = 0; o < node.options.size(); ++o) {
                const EdgeOption& option = node.options[o];
                if (static_cast<int>(o) == node.optionIndex || option.pads.size() != held.pads.size() || option.launch < 0) continue;
                if (sameWidth) {
                    bool same = problem_.candidates[option.launch].widthSites == problem_.candidates[held.launch].widthSites;
                    for (std::size_t j = 0; j < option.pads.size(); ++j)
                        same = same && problem_.candidates[option.pads[j]].widthSites == problem_.candidates[held.pads[j]].widthSites;
                    if (!same) continue;
                }
                double distance = 0.0;
                for (std::size_t c = 0; c < option.delay.size(); ++c) distance += std::fabs(option.delay[c] - held.delay[c]);
                near.push_back({distance, static_cast<int>(o)});
            }
            std::size_t keep = std::min<std::size_t>(40, near.size());
            std::partial_sort(near.begin(), near.begin() + static_cast<long>(keep), near.end());
            int best = node.optionIndex;
            for (std::size_t i = 0; i < keep; ++i) {
                const EdgeOption& option = node.options[near[i].second];
                for (std::size_t j = 0; j < cells.size(); ++j)
                    trunk_->network.cells[cells[j]].master =
                        problem_.candidates[j < option.pads.size() ? option.pads[j] : option.launch].name;
                times_ = collectSinkTimes(*trunk_, targets_, threads_);
                double candidate = realisedObjective();
                double excess = slewExcess();
                if (excess <= currentExcess + 1e-6 && candidate < current - 1e-6) {
                    currentExcess = excess;
                    current = candidate;
                    best = near[i].second;
                    improved = true;
                }
            }
            node.optionIndex = best;
            node.option = node.options[best];
            for (std::size_t j = 0; j < cells.size(); ++j)
                trunk_->network.cells[cells[j]].master =
                    problem_.candidates[j < node.option.pads.size() ? node.option.pads[j] : node.option.launch].name;
        }
        if (!improved) break;
    }
    times_ = collectSinkTimes(*trunk_, targets_, threads_);
}

void Planner::run(const PreviousPlan* previous) {
    const int modes = static_cast<int>(problem_.modes.size());
    const int corners = static_cast<int>(problem_.corners.size());
    const int sinks = static_cast<int>(problem_.sinks.size());
    previous_ = previous;
    if (previous) {
        if (previous->design != problem_.design)
            fail(2, previous->file + ": design " + previous->design + " is not the problem's " + problem_.design);
        for (const auto& [key, table] : {std::make_pair("skew_ps", &previous->skew), std::make_pair("insertion_ps", &previous->insertion)})
            for (const auto& mode : problem_.modes)
                for (const auto& corner : problem_.corners)
                    if (!table->count(mode.name) || !table->at(mode.name).count(corner))
                        fail(2, previous->file + ": summary: " + key + " has no figure for " + mode.name + " " + corner);
    }

    // Step 1: floors at the middle of the entry slew window
    double middle = 0.5 * (problem_.settings.entrySlewLowPs + problem_.settings.entrySlewHighPs);
    computeFloors(std::vector<std::vector<std::vector<double>>>(
        modes, std::vector<std::vector<double>>(corners, std::vector<double>(sinks, middle))));

    // Step 2: channel graph
    const std::string& first = problem_.corners.front();
    double horizontal = directionWeight(wires_, first, true), vertical = directionWeight(wires_, first, false);
    double lighter = std::min(horizontal, vertical);
    graph_ = std::make_unique<ChannelGraph>(problem_, horizontal / lighter, vertical / lighter);

    // Steps 3 and 4: topology and buffering
    trunk_ = std::make_unique<Trunk>(problem_, libraries_, wires_, *graph_);
    trunk_->threads = threads_;
    trunk_->buildTopology();
    trunk_->bufferEdges();
    if (previous) {
        checkEarlierTopology(restoreEarlierCells());
        // Nothing is repaired until the edges to re-pad are known.
        editable_ = {-1};
    }
    trunk_->buildOptions({});
    realiseAndRepair();

    // Entries give up their own launch where the fastest trunk with them already reaches the insertion cap.
    if (!previous && capOverrun() > -0.25 * problem_.settings.tolerancePs)
        for (auto& node : trunk_->nodes)
            if (node.sink >= 0 && problem_.sinks[node.sink].isEntry()) node.needsLaunch = false;

    // Menus again with the slews the edges really see
    if (!previous)
        for (auto& node : trunk_->nodes) node.optionIndex = -1;
    trunk_->buildOptions(edgeSlews(Edge::Rise), edgeSlews(Edge::Fall));
    realiseAndRepair();

    // Steps 5, 6 and 8: fit both corners and modes, then schedule by slack
    FitSettings fitSettings;
    double tolerance = problem_.settings.tolerancePs;
    fitSettings.marginPs = 0.25 * tolerance;
    std::set<int> repadded;
    if (previous) {
        computeDropTargets();
        repadded = chooseRepadded();
        editable_ = repadded;
        if (editable_.empty()) editable_.insert(-1);
        fitSettings.editable.assign(editable_.begin(), editable_.end());
        fitSettings.schedule = false;
        fitSettings.trackArrival = dropArrivals_;
        fitSettings.trackWeight = kDropTrackWeight;
        for (const EarlierCell& cell : previous->cells)
            if (repadded.count(cell.edge)) trunk_->kept.erase(cell.site.name);
    }

    // Rounds of fit and realisation. The first may add and drop cells, and the second may still change any launch
    // master. The later ones only change pads and the masters of launches that drive their sink alone, and no
    // edge's delay by more than a trust radius, so the menus predict them well. A round that realises worse than the best so far is
    // undone and the radius halves, so the rounds settle on the best trunk they find. Each mode and corner keeps a
    // margin for what the last round's realised skew exceeded its prediction by, but never so much that the fit
    // would have to go below the floor.
    const double baseMargin = fitSettings.marginPs;
    std::vector<std::vector<double>> skewMargin(modes, std::vector<double>(corners, baseMargin));
    double capMargin = baseMargin;
    double bestQuality = std::numeric_limits<double>::infinity();
    std::vector<TreeNode> bestNodes;
    Schedule bestSchedule;
    std::map<std::string, PlannedCell> bestPinned;
    double radius = 40.0;
    const int rounds = previous && repadded.empty() ? 1 : 14;
    for (int round = 0; round < rounds && radius >= 1.0; ++round) {
        fitSettings.skewMarginPs = skewMargin;
        fitSettings.capMarginPs = capMargin;
        bool settling = round >= 2;
        fitSettings.keepLaunchStatus = round >= 1;
        fitSettings.keepDrivingLaunch = settling;
        fitSettings.stayWeight = settling ? 0.02 : 0.0;
        fitSettings.trustRadiusPs = settling ? radius : 1e30;
        if (round > 0) trunk_->buildOptions(edgeSlews(Edge::Rise), edgeSlews(Edge::Fall));
        schedule_ = fitAndSchedule(*trunk_, targets_, times_, fitSettings);
        if (!schedule_.solved) fail(20, "no padding of the trunk meets the insertion cap and skew rows together");
        chooseOptions(schedule_);
        realiseAndRepair();

        double quality = realisedQuality();
        std::vector<std::vector<double>> realised = realisedSkew();
        for (int m = 0; m < modes; ++m)
            for (int c = 0; c < corners; ++c) {
                double error = settling ? std::max(0.0, realised[m][c] - schedule_.predictedSkew[m][c]) : 0.0;
                skewMargin[m][c] = std::max(baseMargin, 0.5 * (skewMargin[m][c] + baseMargin + error));
            }
        double capExcess = 0.0;
        for (const auto& row : schedule_.capExcess)
            for (double value : row) capExcess = std::max(capExcess, value);
        double overrun = capOverrun();
        if (settling && capExcess < 1e-3 && overrun > 0.0) capMargin = std::min(capMargin + overrun + 0.1, 2.0 * tolerance);

        if (quality < bestQuality - 1e-6) {
            bestQuality = quality;
            bestNodes = trunk_->nodes;
            bestSchedule = schedule_;
            trunk_->pinCurrentCells();
            bestPinned = trunk_->pinned;
        } else {
            trunk_->nodes = bestNodes;
            trunk_->pinned = bestPinned;
            schedule_ = bestSchedule;
            trunk_->realise();
            times_ = collectSinkTimes(*trunk_, targets_, threads_);
            if (settling) radius *= 0.5;
        }
        std::vector<std::vector<double>> floors = floorsAt(times_.slew);
        for (int m = 0; m < modes; ++m)
            for (int c = 0; c < corners; ++c) {
                double target = problem_.settings.skewTargetPs.at(problem_.modes[m].name).at(problem_.corners[c]);
                skewMargin[m][c] = std::min(skewMargin[m][c], std::max(0.0, target - floors[m][c] - 0.1));
            }
    }
    if (!bestNodes.empty()) {
        trunk_->nodes = bestNodes;
        trunk_->pinned = bestPinned;
        schedule_ = bestSchedule;
        trunk_->realise();
        times_ = collectSinkTimes(*trunk_, targets_, threads_);
    }

    // Polish with any master, realise again, and keep the better of the two each time
    for (int pass = 0; pass < 3; ++pass) {
        double before = realisedObjective();
        std::vector<TreeNode> kept = trunk_->nodes;
        trunk_->pinCurrentCells();
        std::map<std::string, PlannedCell> keptPinned = trunk_->pinned;
        polish(false);
        realiseAndRepair();
        if (realisedObjective() >= before - 1e-6) {
            trunk_->nodes = kept;
            trunk_->pinned = keptPinned;
            trunk_->realise();
            times_ = collectSinkTimes(*trunk_, targets_, threads_);
            break;
        }
    }
    polish(true);
    balanced_ = previous ? dropTargets_ : schedule_.balanced;
    scheduled_ = previous ? dropTargets_ : schedule_.target;
    if (previous) noteDrop(repadded);

    // Step 1 again at the planned slews
    computeFloors(times_.slew);

    checkParityAndPulse();
    selfCheck();
}

// Each edge gets the earlier plan's cells back, with their masters and sites, after the earlier list has been
// checked against the edges of this problem's trunk. Returns each edge's cells in the order they drive.
std::map<int, std::vector<std::string>> Planner::restoreEarlierCells() {
    const std::string where = previous_->file + ": cells: ";
    std::map<std::string, int> candidateOf;
    for (std::size_t k = 0; k < problem_.candidates.size(); ++k) candidateOf[problem_.candidates[k].name] = static_cast<int>(k);

    // Names and masters
    struct EdgeCells {
        const EarlierCell* launch = nullptr;
        std::map<int, const EarlierCell*> pads, repeaters;
    };
    std::map<int, EdgeCells> byEdge;
    for (const EarlierCell& cell : previous_->cells) {
        const std::string& name = cell.site.name;
        if (cell.edge >= static_cast<int>(trunk_->nodes.size()))
            fail(2, where + name + " names edge " + std::to_string(cell.edge) + ", but this problem's trunk has " +
                        std::to_string(trunk_->nodes.size()) + " nodes");
        if (trunk_->nodes[cell.edge].parent < 0)
            fail(2, where + name + " names node " + std::to_string(cell.edge) + ", which is a tree root and has no edge");
        auto candidate = candidateOf.find(cell.site.master);
        if (candidate == candidateOf.end())
            fail(2, where + name + " has master " + cell.site.master + ", which is not a candidate cell");
        const std::string& role = problem_.candidates[candidate->second].role;
        bool fits = cell.role == "repeater" ? role == "buffer" : role == "buffer" || role == "delay";
        if (!fits) fail(2, where + name + " has master " + cell.site.master + " (" + role + "), which the trunk never uses as a " + cell.role);
        EdgeCells& cells = byEdge[cell.edge];
        if (cell.role == "launch") cells.launch = &cell;
        else (cell.role == "pad" ? cells.pads : cells.repeaters)[cell.index] = &cell;
    }

    // Pads and repeaters numbered from 0 without a gap, pads only before a launch, one repeater master to an edge
    std::map<int, std::vector<std::string>> order;
    for (const auto& [edge, cells] : byEdge) {
        std::string prefix = "kcts_" + std::to_string(edge) + "_";
        for (const auto* group : {&cells.pads, &cells.repeaters}) {
            int expected = 0;
            for (const auto& [index, cell] : *group) {
                if (index != expected)
                    fail(2, where + cell->site.name + " has no " + prefix + cell->role + std::to_string(expected) + " before it");
                ++expected;
            }
        }
        if (!cells.pads.empty() && !cells.launch)
            fail(2, where + cells.pads.begin()->second->site.name + " pads an edge without " + prefix + "launch");
        for (const auto& [index, cell] : cells.repeaters)
            if (cell->site.master != cells.repeaters.begin()->second->site.master)
                fail(2, where + cell->site.name + " has master " + cell->site.master + ", but " +
                            cells.repeaters.begin()->second->site.name + " has " + cells.repeaters.begin()->second->site.master);

        std::vector<std::string>& names = order[edge];
        for (const auto& [index, cell] : cells.pads) names.push_back(cell->site.name);
        if (cells.launch) names.push_back(cells.launch->site.name);
        for (const auto& [index, cell] : cells.repeaters) names.push_back(cell->site.name);
    }

    // Options, repeater counts, repeater masters and sites as they were
    for (std::size_t n = 0; n < trunk_->nodes.size(); ++n) {
        TreeNode& node = trunk_->nodes[n];
        if (node.parent < 0) continue;
        EdgeOption option;
        std::vector<Point> repeaterSites;
        auto found = byEdge.find(static_cast<int>(n));
        if (found != byEdge.end()) {
            const EdgeCells& cells = found->second;
            if (cells.launch) option.launch = candidateOf[cells.launch->site.master];
            for (const auto& [index, cell] : cells.pads) option.pads.push_back(candidateOf[cell->site.master]);
            for (const auto& [index, cell] : cells.repeaters) {
                const CandidateCell& candidate = problem_.candidates[candidateOf[cell->site.master]];
                repeaterSites.push_back(Point{cell->site.origin.x + candidate.widthSites * problem_.geometry.siteWidth / 2,
                                              cell->site.origin.y + problem_.geometry.siteHeight / 2});
                node.repeater = candidateOf[cell->site.master];
            }
        }
        trunk_->keepRepeaters(static_cast<int>(n), repeaterSites);
        node.needsLaunch = option.launch >= 0;
        node.option = option;
        node.optionIndex = 0;
    }
    for (const EarlierCell& cell : previous_->cells) trunk_->kept[cell.site.name] = cell.site;
    trunk_->holdOptions = true;
    return order;
}

// The earlier nets must join the earlier cells as the rebuilt trunk would join them. Connections are compared by
// driver, a trunk cell by its name and a start net by its driver pin.
void Planner::checkEarlierTopology(const std::map<int, std::vector<std::string>>& cellsOf) const {
    auto key = [](const std::string& pin) {
        std::size_t slash = pin.rfind('/');
        return pin.rfind("kcts_", 0) == 0 && slash != std::string::npos ? pin.substr(0, slash) : pin;
    };
    std::map<std::string, std::set<std::string>> rebuilt, earlier;
    std::function<void(int, const std::string&)> walk = [&](int n, const std::string& driver) {
        const TreeNode& node = trunk_->nodes[n];
        std::string current = driver;
        auto found = cellsOf.find(n);
        if (found != cellsOf.end())
            for (const auto& name : found->second) {
                rebuilt[current].insert(name);
                current = name;
            }
        if (node.sink >= 0) rebuilt[current].insert(problem_.sinks[node.sink].pin);
        else if (!node.cellPin.empty()) rebuilt[current].insert(node.cellPin);
        else
            for (int child : node.children) walk(child, current);
    };
    for (const auto& tree : trunk_->trees)
        for (int child : trunk_->nodes[tree.root].children) walk(child, tree.driverPin);
    for (const EarlierNet& net : previous_->nets)
        for (const auto& load : net.loads) earlier[key(net.driver)].insert(key(load));

    auto list = [](const std::set<std::string>& names) {
        std::string text;
        for (const auto& name : names) text += (text.empty() ? "" : " ") + name;
        return names.empty() ? std::string("nothing") : text;
    };
    std::set<std::string> drivers;
    for (const auto& [driver, loads] : rebuilt) drivers.insert(driver);
    for (const auto& [driver, loads] : earlier) drivers.insert(driver);
    for (const auto& driver : drivers) {
        auto planned = earlier.find(driver);
        auto now = rebuilt.find(driver);
        std::set<std::string> none;
        const std::set<std::string>& before = planned != earlier.end() ? planned->second : none;
        const std::set<std::string>& after = now != rebuilt.end() ? now->second : none;
        if (before != after)
            fail(2, previous_->file + ": nets: the earlier plan drives " + list(before) + " from " + driver +
                        ", where this problem's trunk would drive " + list(after) +
                        ". The trunk has changed, so plan without --previous");
    }
}

// Targets after a netlist drop. The change list holds no latency, only each mode and corner's worst skew, so each
// sink's arrival moves by the least amount that brings every pin pair back within what the earlier plan reached.
void Planner::computeDropTargets() {
    const int modes = static_cast<int>(problem_.modes.size());
    const int corners = static_cast<int>(problem_.corners.size());
    const int sinks = static_cast<int>(problem_.sinks.size());
    auto earlierFigure = [&](const std::map<std::string, std::map<std::string, double>>& table, int m, int c) {
        return table.at(problem_.modes[m].name).at(problem_.corners[c]);
    };

    // How far the options of a sink's leaf edge, and of all the edges up to its tree's root, can move its arrival
    std::vector<int> leafOf(sinks, -1);
    for (std::size_t n = 0; n < trunk_->nodes.size(); ++n)
        if (trunk_->nodes[n].sink >= 0) leafOf[trunk_->nodes[n].sink] = static_cast<int>(n);
    struct Reach {
        double leafLow = 0.0, leafHigh = 0.0, pathLow = 0.0, pathHigh = 0.0;
    };
    std::vector<std::vector<Reach>> reach(corners, std::vector<Reach>(sinks));
    for (int k = 0; k < sinks; ++k) {
        if (leafOf[k] < 0) continue;
        for (int edge : trunk_->edgesAbove(leafOf[k]))
            for (int c = 0; c < corners; ++c) {
                auto [low, high] = optionRange(trunk_->nodes[edge], c);
                Reach& item = reach[c][k];
                item.pathLow += low;
                item.pathHigh += high;
                if (edge == leafOf[k]) {
                    item.leafLow = low;
                    item.leafHigh = high;
                }
            }
    }

    // Typical ratio of padding between each corner and the slow corner, from the menus
    int reference = 0;
    for (int c = 0; c < corners; ++c)
        if (problem_.corners[c] == trunk_->slowCorner) reference = c;
    std::vector<double> ratio(corners, 1.0);
    for (int c = 0; c < corners; ++c) {
        std::vector<double> ratios;
        for (const auto& node : trunk_->nodes) {
            if (node.options.empty()) continue;
            const EdgeOption& fastest = node.options[node.minimumOption];
            for (const auto& option : node.options) {
                double extra = option.delay[reference] - fastest.delay[reference];
                if (extra > 5.0 && option.delay[c] > fastest.delay[c]) ratios.push_back((option.delay[c] - fastest.delay[c]) / extra);
            }
        }
        if (!ratios.empty()) {
            std::nth_element(ratios.begin(), ratios.begin() + static_cast<long>(ratios.size() / 2), ratios.end());
            ratio[c] = ratios[ratios.size() / 2];
        }
    }

    // One shift a sink and corner, shared by the modes, since padding moves every mode alike. A ps of shift at the
    // slow corner costs 1, and at another corner a ps away from the slow shift times the ratio, so the targets ask
    // for splits between corners that cells can give wherever the pairs allow. A ps beyond what the leaf edge can
    // give costs 10 more at any corner, because it needs the edges above, so a move goes to the sink whose own
    // edge can take it.
    auto solve = [&](const std::vector<double>& weight) {
        LinearProgram program;
        std::vector<std::vector<std::vector<std::pair<int, double>>>> shift(corners, std::vector<std::vector<std::pair<int, double>>>(sinks));
        for (int c = 0; c < corners; ++c)
            for (int k = 0; k < sinks; ++k) {
                const Reach& item = reach[c][k];
                double cost = c == reference ? weight[k] : 0.0;
                shift[c][k] = {{program.addVariable(cost, 0.0, item.leafHigh), 1.0},
                               {program.addVariable(cost + 10.0 * weight[k], 0.0, item.pathHigh - item.leafHigh), 1.0},
                               {program.addVariable(cost, 0.0, -item.leafLow), -1.0},
                               {program.addVariable(cost + 10.0 * weight[k], 0.0, item.leafLow - item.pathLow), -1.0}};
            }
        for (int c = 0; c < corners; ++c) {
            if (c == reference) continue;
            for (int k = 0; k < sinks; ++k) {
                int apart = program.addVariable(weight[k]);
                std::vector<std::pair<int, double>> split = shift[c][k];
                for (auto [variable, coefficient] : shift[reference][k]) split.push_back({variable, -ratio[c] * coefficient});
                std::vector<std::pair<int, double>> above = split, below = split;
                above.push_back({apart, -1.0});
                below.push_back({apart, 1.0});
                program.addConstraint(above, LinearProgram::Sense::LessEqual, 0.0);
                program.addConstraint(below, LinearProgram::Sense::GreaterEqual, 0.0);
            }
        }

        for (int m = 0; m < modes; ++m)
            for (int c = 0; c < corners; ++c) {
                // Pairs stay within the earlier worst skew, and where that was above the target, within the target,
                // except those that the earlier plan listed above it, which keep what they had.
                double target = problem_.settings.skewTargetPs.at(problem_.modes[m].name).at(problem_.corners[c]);
                double base = std::min(target, earlierFigure(previous_->skew, m, c)) + 1e-3;
                int excess = program.addVariable(1.0e3);
                for (const auto& bound : targets_.bounds(m, c, times_.slew[m][c])) {
                    if (!times_.clocked[m][c][bound.fromSink] || !times_.clocked[m][c][bound.toSink]) continue;
                    double allowed = base;
                    for (int index : bound.pinPairs) {
                        const PinPair& pair = targets_.pinPairs()[index];
                        auto flagged = previous_->pairExcess.find({pair.fromPin, pair.toPin, problem_.modes[m].name, problem_.corners[c]});
                        if (flagged != previous_->pairExcess.end()) allowed = std::max(allowed, target + flagged->second + 1e-3);
                    }
                    for (int direction = 0; direction < 2; ++direction) {
                        int to = direction ? bound.fromSink : bound.toSink, from = direction ? bound.toSink : bound.fromSink;
                        std::vector<std::pair<int, double>> terms = shift[c][to];
                        for (auto [variable, coefficient] : shift[c][from]) terms.push_back({variable, -coefficient});
                        terms.push_back({excess, -1.0});
                        double window = direction ? bound.lower : bound.upper;
                        program.addConstraint(terms, LinearProgram::Sense::LessEqual,
                                              allowed + window - times_.arrival[m][c][to] + times_.arrival[m][c][from]);
                    }
                }
                double cap = std::max(problem_.settings.insertionCapPs.at(problem_.modes[m].name).at(problem_.corners[c]),
                                      earlierFigure(previous_->insertion, m, c)) + 1e-3;
                int overrun = program.addVariable(1.0e4);
                for (int k = 0; k < sinks; ++k) {
                    if (!times_.clocked[m][c][k]) continue;
                    std::vector<std::pair<int, double>> terms = shift[c][k];
                    terms.push_back({overrun, -1.0});
                    double internal = internalLatency(problem_, targets_, k, m, c, times_.slew[m][c][k]);
                    program.addConstraint(terms, LinearProgram::Sense::LessEqual, cap - times_.arrival[m][c][k] - internal);
                }
            }
        std::vector<double> values;
        double objective = 0.0;
        if (!program.solve(values, objective)) fail(20, "no targets of the earlier trunk meet the new latency tables");
        std::vector<std::vector<double>> result(corners, std::vector<double>(sinks, 0.0));
        for (int c = 0; c < corners; ++c)
            for (int k = 0; k < sinks; ++k)
                for (auto [variable, coefficient] : shift[c][k]) result[c][k] += coefficient * values[variable];
        return result;
    };

    // A pair can often be mended from either end at equal cost. Solving again with moved sinks made cheaper, in
    // proportion to their move, gathers the moves onto fewer sinks.
    const double quarter = 0.25 * problem_.settings.tolerancePs;
    std::vector<double> weight(sinks, 1.0);
    for (int pass = 0; pass < 3; ++pass) {
        dropShift_ = solve(weight);
        for (int k = 0; k < sinks; ++k) weight[k] = quarter / (std::fabs(dropShift_[reference][k]) + quarter);
    }

    // A sink is held at its moved arrival, and keeps the error it had in the earlier plan against it.
    dropArrivals_.assign(modes, std::vector<std::vector<double>>(corners, std::vector<double>(sinks, 0.0)));
    dropTargets_ = dropArrivals_;
    for (int m = 0; m < modes; ++m)
        for (int c = 0; c < corners; ++c)
            for (int k = 0; k < sinks; ++k) {
                if (!times_.clocked[m][c][k]) continue;
                auto error = previous_->errors.find({problem_.sinks[k].pin, problem_.modes[m].name, problem_.corners[c]});
                double earlierError = error != previous_->errors.end() ? error->second : 0.0;
                dropArrivals_[m][c][k] = times_.arrival[m][c][k] + dropShift_[c][k];
                dropTargets_[m][c][k] = dropArrivals_[m][c][k] - earlierError;
            }
}

// A sink whose target moved by more than a quarter of the tolerance at some corner gets its own leaf edge, then the
// edges above it until their options together can give that move. An edge above the leaf also moves the other
// leaves below it, so their own edges join to hold them.
std::set<int> Planner::chooseRepadded() const {
    const int corners = static_cast<int>(problem_.corners.size());
    const double quarter = 0.25 * problem_.settings.tolerancePs;
    std::set<int> chosen;
    std::function<void(int, int)> holdLeaves = [&](int n, int except) {
        const TreeNode& node = trunk_->nodes[n];
        if (node.isLeaf()) {
            if (n != except) chosen.insert(n);
            return;
        }
        for (int child : node.children) holdLeaves(child, except);
    };
    for (std::size_t n = 0; n < trunk_->nodes.size(); ++n) {
        const TreeNode& leaf = trunk_->nodes[n];
        if (leaf.sink < 0 || leaf.parent < 0) continue;
        std::vector<double> wanted(corners);
        bool moved = false;
        for (int c = 0; c < corners; ++c) {
            wanted[c] = dropShift_[c][leaf.sink];
            moved = moved || std::fabs(wanted[c]) > quarter;
        }
        if (!moved) continue;

        std::vector<double> low(corners, 0.0), high(corners, 0.0);
        for (int edge : trunk_->edgesAbove(static_cast<int>(n))) {
            const TreeNode& node = trunk_->nodes[edge];
            chosen.insert(edge);
            if (edge != static_cast<int>(n)) holdLeaves(edge, static_cast<int>(n));
            bool enough = true;
            for (int c = 0; c < corners; ++c) {
                auto [least, most] = optionRange(node, c);
                low[c] += least;
                high[c] += most;
                enough = enough && wanted[c] >= low[c] - quarter && wanted[c] <= high[c] + quarter;
            }
            if (enough) break;
        }
    }
    return chosen;
}

// Notes on what the drop changed: the edges re-padded, and the cells against the earlier list
void Planner::noteDrop(const std::set<int>& repadded) {
    std::string list;
    for (int edge : repadded) list += (list.empty() ? "" : " ") + std::to_string(edge);
    std::string note = "netlist drop: " + std::to_string(repadded.size()) + (repadded.size() == 1 ? " edge" : " edges") + " re-padded";
    notes_.push_back(repadded.empty() ? note : note + " (" + list + ")");

    std::map<std::string, const PlannedCell*> earlier;
    for (const EarlierCell& cell : previous_->cells) earlier[cell.site.name] = &cell.site;
    int kept = 0, resized = 0, moved = 0, added = 0;
    for (const auto& cell : trunk_->network.cells) {
        if (!cell.isNew) continue;
        auto found = earlier.find(cell.name);
        if (found == earlier.end()) ++added;
        else if (found->second->master != cell.master) ++resized;
        else if (found->second->origin != cell.origin || found->second->orient != cell.orient) ++moved;
        else ++kept;
    }
    int removed = static_cast<int>(earlier.size()) - kept - resized - moved;
    notes_.push_back("netlist drop cells: " + std::to_string(kept) + " kept, " + std::to_string(resized) + " resized, " +
                     std::to_string(moved) + " moved, " + std::to_string(added) + " added, " + std::to_string(removed) + " removed");
}

void Planner::checkParityAndPulse() {
    const Network& network = trunk_->network;
    for (std::size_t m = 0; m < problem_.modes.size(); ++m) {
        for (std::size_t k = 0; k < problem_.sinks.size(); ++k) {
            if (!problem_.sinks[k].modes.count(problem_.modes[m].name)) continue;
            std::vector<int> pins;
            trunk_->tracePath(static_cast<int>(k), problem_.modes[m], pins);
            int inversions = 0;
            for (int pin : pins) {
                const NetworkPin& item = network.pins[pin];
                if (item.role != PinRole::CellOutput || item.cell < 0 || !network.cells[item.cell].isNew) continue;
                const LibertyCell& cell = libraries_.cell(problem_.corners.front(), network.cells[item.cell].master);
                for (const auto& arc : cell.arcs)
                    if (arc.toPin == item.cellPin && arc.sense == TimingSense::Negative) ++inversions;
            }
            if (inversions % 2 != 0)
                fail(20, "the trunk adds an odd number of inversions before " + problem_.sinks[k].pin);
        }
    }

    // Pulse width at every entry against its master's demand
    for (std::size_t m = 0; m < problem_.modes.size(); ++m)
        for (std::size_t c = 0; c < problem_.corners.size(); ++c)
            for (std::size_t k = 0; k < problem_.sinks.size(); ++k) {
                const Sink& sink = problem_.sinks[k];
                if (!sink.isEntry() || !times_.clocked[m][c][k]) continue;
                auto mode = sink.modes.find(problem_.modes[m].name);
                const ClockDefinition* clock = problem_.modes[m].clock(mode->second.clock);
                double period = clock->periodPs;
                const PinTiming& pin = times_.timing[m][c].pins[trunk_->sinkPin(static_cast<int>(k))];
                const LatencyTable& table = problem_.masters.at(problem_.partition(sink.instance)->master).at(problem_.corners[c]);
                double slew = times_.slew[m][c][k];
                double internal = table.sinkWindow(Edge::Fall, slew)[1] - table.sinkWindow(Edge::Rise, slew)[1];
                double high = period / 2.0 + (pin.arrival[1] - pin.arrival[0]) + internal;
                double low = period - high;
                if (high < table.pulseHigh || low < table.pulseLow) {
                    std::ostringstream note;
                    note << std::fixed << std::setprecision(1) << "pulse width at " << sink.pin << " in "
                         << problem_.modes[m].name << " " << problem_.corners[c] << ": high " << high << " ps, low " << low
                         << " ps against " << table.pulseHigh << " and " << table.pulseLow;
                    notes_.push_back(note.str());
                }
            }
}

void Planner::selfCheck() {
    const int modes = static_cast<int>(problem_.modes.size());
    const int corners = static_cast<int>(problem_.corners.size());
    const int sinks = static_cast<int>(problem_.sinks.size());
    const double tolerance = problem_.settings.tolerancePs;
    const Network& network = trunk_->network;

    // Cells moved far by legalisation, by sink
    std::vector<std::set<int>> edgesOf(modes);
    std::vector<std::vector<long long>> shiftOnPath(modes, std::vector<long long>(sinks, 0));
    std::vector<std::vector<bool>> channelOnPath(modes, std::vector<bool>(sinks, false));
    for (int m = 0; m < modes; ++m)
        for (int k = 0; k < sinks; ++k) {
            if (!problem_.sinks[k].modes.count(problem_.modes[m].name)) continue;
            std::vector<int> pins;
            trunk_->tracePath(k, problem_.modes[m], pins);
            for (int pin : pins) {
                int cell = network.pins[pin].cell;
                if (cell < 0) continue;
                auto found = trunk_->legalisationShift.find(cell);
                if (found != trunk_->legalisationShift.end())
                    shiftOnPath[m][k] = std::max(shiftOnPath[m][k], found->second);
            }
        }

    // Targets are relative, so each group of sinks joined by paths takes the common offset that suits it best.
    std::vector<int> component(sinks);
    for (int k = 0; k < sinks; ++k) component[k] = k;
    std::function<int(int)> findRoot = [&](int k) { return component[k] == k ? k : component[k] = findRoot(component[k]); };
    for (const auto& pair : targets_.pinPairs()) component[findRoot(pair.fromSink)] = findRoot(pair.toSink);
    std::vector<bool> joined(sinks, false);
    for (const auto& pair : targets_.pinPairs()) joined[pair.fromSink] = joined[pair.toSink] = true;
    // A drop's targets are tied to the kept arrivals already.
    for (int m = 0; m < (previous_ ? 0 : modes); ++m)
        for (int c = 0; c < corners; ++c) {
            std::map<int, std::vector<double>> differences;
            for (int k = 0; k < sinks; ++k)
                if (times_.clocked[m][c][k]) differences[findRoot(k)].push_back(times_.arrival[m][c][k] - scheduled_[m][c][k]);
            for (auto& [root, list] : differences) {
                std::sort(list.begin(), list.end());
                double offset = list.size() % 2 ? list[list.size() / 2] : 0.5 * (list[list.size() / 2 - 1] + list[list.size() / 2]);
                for (int k = 0; k < sinks; ++k) {
                    if (!times_.clocked[m][c][k] || findRoot(k) != root) continue;
                    if (!joined[k]) balanced_[m][c][k] = times_.arrival[m][c][k];
                    else {
                        balanced_[m][c][k] += offset;
                        scheduled_[m][c][k] += offset;
                    }
                }
            }
        }

    // Predictions and entries outside the tolerance
    predictions_.clear();
    std::vector<std::vector<std::vector<double>>> error(modes, std::vector<std::vector<double>>(corners, std::vector<double>(sinks, 0.0)));
    for (int k = 0; k < sinks; ++k)
        for (int m = 0; m < modes; ++m)
            for (int c = 0; c < corners; ++c) {
                if (!times_.clocked[m][c][k]) continue;
                Edge active = targets_.activeEdge(k, m);
                const PinTiming& pin = times_.timing[m][c].pins[trunk_->sinkPin(k)];
                double activeArrival = pin.arrival[static_cast<int>(active)];
                double target = balanced_[m][c][k];
                error[m][c][k] = activeArrival - target;
                for (Edge edge : {Edge::Rise, Edge::Fall}) {
                    Prediction prediction;
                    prediction.pin = problem_.sinks[k].pin;
                    prediction.mode = problem_.modes[m].name;
                    prediction.corner = problem_.corners[c];
                    prediction.edge = edgeName(edge);
                    prediction.arrival = pin.arrival[static_cast<int>(edge)];
                    prediction.slew = pin.slew[static_cast<int>(edge)];
                    prediction.target = target + (prediction.arrival - activeArrival);
                    predictions_.push_back(prediction);
                }
            }
    auto reasonFor = [&](int k, int m, int c) {
        const Sink& sink = problem_.sinks[k];
        // An entry of a drop whose target stayed keeps the reason that the earlier plan gave it.
        if (previous_ && std::fabs(dropShift_[c][k]) <= 0.25 * tolerance) {
            auto earlier = previous_->reasons.find({sink.pin, problem_.modes[m].name, problem_.corners[c]});
            if (earlier != previous_->reasons.end()) return earlier->second;
        }
        if (std::fabs(scheduled_[m][c][k] - balanced_[m][c][k]) > 0.5 * tolerance) return std::string("scheduled_offset");
        double slew = times_.slew[m][c][k];
        if (sink.isEntry() && (slew > problem_.settings.entrySlewHighPs + 1e-6 || entrySlewMiss(k, m, c) > 1e-6))
            return std::string("slew_floor");
        if (problem_.micrometres(shiftOnPath[m][k]) > 2.0) return std::string("legalisation_shift");
        if (!trunk_->channelProblems.empty() || !trunk_->routeProblems.empty()) return std::string("channel_capacity");
        bool otherMode = false;
        for (int other = 0; other < modes; ++other)
            if (other != m && times_.clocked[other][c][k] && std::fabs(error[other][c][k]) <= tolerance) otherMode = true;
        if (otherMode) return std::string("mode_conflict");
        return std::string("corner_conflict");
    };
    for (int k = 0; k < sinks; ++k)
        for (int m = 0; m < modes; ++m)
            for (int c = 0; c < corners; ++c) {
                if (!times_.clocked[m][c][k]) continue;
                // Replay's timing moves a row against its clock's offset by up to about
                // 1.4 ps, so an entry left within that of the tolerance is flagged too.
                bool balanced = std::fabs(error[m][c][k]) <= tolerance - kFlagGuardPs;
                if (balanced && entrySlewMiss(k, m, c) <= 1e-6) continue;
                flags_.push_back(Flag{problem_.sinks[k].pin, "", problem_.modes[m].name, problem_.corners[c],
                                      balanced ? std::string("slew_floor") : reasonFor(k, m, c), error[m][c][k]});
            }

    // Pin pairs above the skew target or below the hold margin, listed as launching and capturing port pins
    std::size_t entryFlags = flags_.size();
    auto pairReason = [&](const PinPair& pair) {
        int m = pair.mode, c = pair.corner;
        for (std::size_t f = 0; f < entryFlags; ++f) {
            const Flag& flag = flags_[f];
            if ((flag.pin == problem_.sinks[pair.fromSink].pin || flag.pin == problem_.sinks[pair.toSink].pin) &&
                flag.mode == problem_.modes[m].name && flag.corner == problem_.corners[c])
                return flag.reason;
        }
        double moved = std::fabs(scheduled_[m][c][pair.fromSink] - balanced_[m][c][pair.fromSink]) +
                       std::fabs(scheduled_[m][c][pair.toSink] - balanced_[m][c][pair.toSink]);
        return std::string(moved > 0.1 ? "scheduled_offset" : "corner_conflict");
    };
    skew_.assign(modes, std::vector<double>(corners, 0.0));
    insertion_ = skew_;
    for (std::size_t i = 0; i < targets_.pinPairs().size(); ++i) {
        const PinPair& pair = targets_.pinPairs()[i];
        int m = pair.mode, c = pair.corner;
        if (!times_.clocked[m][c][pair.fromSink] || !times_.clocked[m][c][pair.toSink]) continue;
        Window range = targets_.skewRange(pair, times_.arrival[m][c][pair.fromSink], times_.arrival[m][c][pair.toSink],
                                          times_.slew[m][c][pair.fromSink], times_.slew[m][c][pair.toSink]);
        double worst = std::max(std::fabs(range.low), std::fabs(range.high));
        skew_[m][c] = std::max(skew_[m][c], worst);
        double target = problem_.settings.skewTargetPs.at(problem_.modes[m].name).at(problem_.corners[c]);
        if (worst <= target + 1e-6) continue;
        std::string reason = schedule_.excess[m][c] > 1e-3 ? std::string("corner_conflict") : pairReason(pair);
        flags_.push_back(Flag{pair.fromPin, pair.toPin, problem_.modes[m].name, problem_.corners[c], reason, worst - target});
    }

    // A pair already below its margin with ideal clocks is only kept from getting worse.
    std::map<std::tuple<int, int, int, int>, double> holdWorst;
    std::vector<double> pairHold;
    realisedSlack(tnsPlanned_, holdWorst, &pairHold);
    const double margin = problem_.settings.holdMarginPs;
    for (std::size_t i = 0; i < targets_.pinPairs().size(); ++i) {
        const PinPair& pair = targets_.pinPairs()[i];
        if (std::isnan(pairHold[i]) || pairHold[i] >= margin) continue;
        int m = pair.mode, c = pair.corner;
        double plain = pair.holdPs - (times_.arrival[m][c][pair.toSink] - times_.arrival[m][c][pair.fromSink]);
        std::string reason = pair.holdPs < margin ? std::string("hold_margin")
                             : plain >= margin    ? std::string("derate_hold")
                                                  : pairReason(pair);
        flags_.push_back(Flag{pair.fromPin, pair.toPin, problem_.modes[pair.mode].name, problem_.corners[pair.corner], reason,
                              pairHold[i] - margin});
    }
    for (int m = 0; m < modes; ++m)
        for (int c = 0; c < corners; ++c)
            for (int k = 0; k < sinks; ++k) {
                if (!times_.clocked[m][c][k]) continue;
                double total = times_.arrival[m][c][k] + internalLatency(problem_, targets_, k, m, c, times_.slew[m][c][k]);
                insertion_[m][c] = std::max(insertion_[m][c], total);
            }

    // Electrical checks of the trunk
    for (int m = 0; m < modes; ++m)
        for (int c = 0; c < corners; ++c) {
            const ModeCornerTiming& timing = times_.timing[m][c];
            if (timing.worstSlew > problem_.settings.maxTransitionPs)
                notes_.push_back("slew " + std::to_string(timing.worstSlew) + " ps at " +
                                 network.pins[timing.worstSlewPin].name + " exceeds the clock limit in " +
                                 problem_.modes[m].name + " " + problem_.corners[c]);
            for (const auto& overload : timing.overloads)
                notes_.push_back("net " + network.nets[overload.net].name + " carries " + std::to_string(overload.capacitance) +
                                 " fF against a limit of " + std::to_string(overload.limit) + " fF");
        }
    for (const auto& problem : trunk_->channelProblems) notes_.push_back(problem);
    for (const auto& problem : trunk_->routeProblems) notes_.push_back(problem);
    for (const auto& problem : trunk_->slewProblems) notes_.push_back(problem);
}

std::string Planner::changeList(double runtimeSeconds) const {
    const Network& network = trunk_->network;
    JsonWriter json;
    json.beginObject();
    json.key("format");
    json.value("kcts-changes");
    json.key("version");
    json.value(1);
    json.key("design");
    json.value(problem_.design);
    json.key("fingerprint");
    json.value(problem_.fingerprintDigest);
    json.key("problem_digest");
    json.value(problem_.digest);

    json.key("ndr");
    json.beginObject();
    json.key("name");
    json.value(problem_.geometry.ndrName);
    json.key("width_multiplier");
    json.value(problem_.geometry.ndrWidthMultiplier);
    json.key("spacing_multiplier");
    json.value(problem_.geometry.ndrSpacingMultiplier);
    json.key("min_layer");
    json.value(problem_.geometry.layers.front().name);
    json.key("max_layer");
    json.value(problem_.geometry.layers.back().name);
    json.endObject();

    double area = 0.0;
    int count = 0;
    json.key("cells");
    json.beginArray();
    for (const auto& cell : network.cells) {
        if (!cell.isNew) continue;
        ++count;
        area += libraries_.area(cell.master);
        json.beginObject();
        json.key("name");
        json.value(cell.name);
        json.key("master");
        json.value(cell.master);
        json.key("origin");
        json.point(cell.origin.x, cell.origin.y);
        json.key("orient");
        json.value(cell.orient);
        json.endObject();
    }
    json.endArray();

    json.key("moves");
    json.beginArray();
    for (const auto& move : trunk_->moves) {
        json.beginObject();
        json.key("cell");
        json.value(move.cell);
        json.key("origin");
        json.point(move.origin.x, move.origin.y);
        json.key("orient");
        json.value(move.orient);
        json.endObject();
    }
    json.endArray();

    json.key("disconnect");
    json.beginArray();
    for (const auto& pin : trunk_->disconnected) json.value(pin);
    json.endArray();

    double wire = 0.0;
    json.key("nets");
    json.beginArray();
    for (const auto& net : network.nets) {
        if (!net.isNew && net.addedLoads.empty()) continue;
        wire += net.lengthUm();
        json.beginObject();
        json.key("name");
        json.value(net.name);
        json.key("new");
        json.value(net.isNew);
        json.key("driver");
        json.value(network.pins[net.driver].name);
        json.key("loads");
        json.beginArray();
        for (int load : net.isNew ? net.loads : net.addedLoads) json.value(network.pins[load].name);
        json.endArray();
        json.key("route");
        json.beginArray();
        for (const auto& point : net.route) json.point(point.x, point.y);
        json.endArray();
        json.key("length_um");
        json.value(net.lengthUm());
        json.endObject();
    }
    json.endArray();

    json.key("predicted");
    json.beginArray();
    for (const auto& prediction : predictions_) {
        json.beginObject();
        json.key("pin");
        json.value(prediction.pin);
        json.key("mode");
        json.value(prediction.mode);
        json.key("corner");
        json.value(prediction.corner);
        json.key("edge");
        json.value(prediction.edge);
        json.key("target_ps");
        json.value(prediction.target);
        json.key("arrival_ps");
        json.value(prediction.arrival);
        json.key("slew_ps");
        json.value(prediction.slew);
        json.endObject();
    }
    json.endArray();

    json.key("flagged");
    json.beginArray();
    for (const auto& flag : flags_) {
        json.beginObject();
        json.key("pin");
        json.value(flag.pin);
        if (!flag.to.empty()) {
            json.key("to");
            json.value(flag.to);
        }
        json.key("mode");
        json.value(flag.mode);
        json.key("corner");
        json.value(flag.corner);
        json.key("error_ps");
        json.value(flag.error);
        json.key("reason");
        json.value(flag.reason);
        json.endObject();
    }
    json.endArray();

    auto perModeCorner = [&](const std::vector<std::vector<double>>& values) {
        json.beginObject();
        for (std::size_t m = 0; m < problem_.modes.size(); ++m) {
            json.key(problem_.modes[m].name);
            json.beginObject();
            for (std::size_t c = 0; c < problem_.corners.size(); ++c) {
                json.key(problem_.corners[c]);
                json.value(values[m][c]);
            }
            json.endObject();
        }
        json.endObject();
    };
    json.key("summary");
    json.beginObject();
    json.key("cells");
    json.value(count);
    json.key("cell_area_um2");
    json.value(area);
    json.key("wire_um");
    json.value(wire);
    json.key("floor_ps");
    perModeCorner(floors_);
    json.key("skew_ps");
    perModeCorner(skew_);
    json.key("insertion_ps");
    perModeCorner(insertion_);
    json.key("runtime_s");
    json.value(runtimeSeconds);
    json.endObject();
    json.endObject();
    return json.text();
}

std::string Planner::report(double runtimeSeconds) const {
    std::ostringstream text;
    text << std::fixed << std::setprecision(1);
    text << "kcts-plan " << problem_.design << "\n\n";
    text << "mode     corner   floor  target   skew  insertion    cap  TNS balanced  TNS planned\n";
    for (std::size_t m = 0; m < problem_.modes.size(); ++m)
        for (std::size_t c = 0; c < problem_.corners.size(); ++c) {
            const std::string& mode = problem_.modes[m].name;
            const std::string& corner = problem_.corners[c];
            text << std::left << std::setw(9) << mode << std::setw(7) << corner << std::right << std::setw(7)
                 << floors_[m][c] << std::setw(8) << problem_.settings.skewTargetPs.at(mode).at(corner) << std::setw(7)
                 << skew_[m][c] << std::setw(11) << insertion_[m][c] << std::setw(7)
                 << problem_.settings.insertionCapPs.at(mode).at(corner) << std::setw(14)
                 << (schedule_.tnsUnscheduled.empty() ? 0.0 : schedule_.tnsUnscheduled[m][c]) << std::setw(13)
                 << tnsPlanned_[m][c] << "\n";
        }
    int cells = 0;
    for (const auto& cell : trunk_->network.cells) cells += cell.isNew ? 1 : 0;
    text << "\ncells " << cells << ", flagged " << flags_.size() << ", run time " << runtimeSeconds << " s\n";
    if (!flags_.empty()) {
        text << "\nflagged\n";
        for (const auto& flag : flags_)
            text << "  " << flag.pin << (flag.to.empty() ? "" : " to " + flag.to) << " " << flag.mode << " " << flag.corner
                 << " " << flag.error << " ps " << flag.reason << "\n";
    }
    if (!notes_.empty()) {
        text << "\nnotes\n";
        for (const auto& note : notes_) text << "  " << note << "\n";
    }
    return text.str();
}

}  // namespace kcts
