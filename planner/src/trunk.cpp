#include "trunk.hpp"

#include "errors.hpp"
#include "free_space.hpp"

#include <algorithm>
#include <atomic>
#include <cmath>
#include <functional>
#include <limits>
#include <set>
#include <stdexcept>
#include <thread>
#include <tuple>
#include <unordered_map>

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
      context_{problem, libraries, wires} {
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
                delayPerUm_ = delay / length;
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

double Trunk::nominalDelay(const std::string& master, const std::string& fromPin, const std::string& toPin) const {
    const LibertyCell* cell = libraries_.find(slowCorner, master);
    if (!cell) return 0.0;

    // Latest arc of the pin pair, as the timer takes
    double latest = 0.0;
    for (const auto& arc : cell->arcs)
        if (arc.fromPin == fromPin && arc.toPin == toPin)
            latest = std::max({latest, arc.delay(Edge::Rise, 20.0, 5.0), arc.delay(Edge::Fall, 20.0, 5.0)});
    return latest;
}

void Trunk::buildTopology() {
    nodes.clear();
    trees.clear();
    moveTargets.clear();

    // Coarse copy of the channel graph for distance estimates while merging
    const Rect& core = problem_.geometry.core;
    long long span = std::max(core.x1 - core.x0, core.y1 - core.y0);
    long long coarsePitch = std::max(problem_.geometry.siteHeight, span / 300);
    ChannelGraph coarse(problem_, graph_.horizontalWeight(), graph_.verticalWeight(), coarsePitch);

    // Trees in an order where a tree that feeds a clock cell comes before the tree that drives that cell
    struct Group {
        const ClockNet* net;
        std::vector<int> sinks;
        std::vector<std::string> cellPins;
    };
    std::vector<Group> groups;
    for (const auto& net : problem_.clockNets) {
        Group group{&net, {}, {}};
        for (std::size_t k = 0; k < problem_.sinks.size(); ++k)
            if (problem_.sinks[k].net == net.name) group.sinks.push_back(static_cast<int>(k));
        if (group.sinks.empty()) continue;
        // Clock inputs of start clock cells are leaves too, data inputs such as a divider's D are not.
        for (const auto& load : net.loads) {
            const ClockCell* cell = problem_.clockCell(cellOfPin(load));
            if (!cell) continue;
            const CellPin* pin = cell->pin(nameOfPin(load));
            if (!pin || pin->direction != "input") continue;
            const LibertyCell* liberty = libraries_.find(slowCorner, cell->master);
            bool clockInput = false;
            if (liberty)
                for (const auto& arc : liberty->arcs)
                    if (arc.fromPin == pin->name) clockInput = true;
            if (clockInput) group.cellPins.push_back(load);
        }
        groups.push_back(group);
    }
    std::vector<Group> ordered;
    std::set<std::string> done;
    for (std::size_t pass = 0; pass <= groups.size() && ordered.size() < groups.size(); ++pass)
        for (const auto& group : groups) {
            if (done.count(group.net->name)) continue;
            bool ready = true;
            for (const auto& pin : group.cellPins) {
                const ClockCell* cell = problem_.clockCell(cellOfPin(pin));
                for (const auto& other : groups)
                    if (!done.count(other.net->name) && cellOfPin(other.net->driver) == cell->name &&
                        other.net->name != group.net->name)
                        ready = false;
            }
            if (!ready && pass < groups.size()) continue;
            ordered.push_back(group);
            done.insert(group.net->name);
        }

    // Delay below a tree's driver, by the name of the cell that drives it
    std::map<std::string, double> treeDelay;
    std::map<std::string, Point> treePoint;

    for (const auto& group : ordered) {
        const ClockNet& net = *group.net;
        int treeIndex = static_cast<int>(trees.size());
        struct Subtree {
            int node;
            double delay;
            int coarseNode;
            std::vector<float> distance;
        };
        std::vector<Subtree> subtrees;
        auto addSubtree = [&](int nodeIndex, double delay) {
            Subtree item{nodeIndex, delay, coarse.node(graph_.centre(nodes[nodeIndex].graphNode)), {}};
            long long offset = 0;
            if (!coarse.wireOpen(item.coarseNode)) item.coarseNode = coarse.nearestWireOpen(graph_.centre(nodes[nodeIndex].graphNode), offset);
            item.distance = coarse.distances(item.coarseNode);
            subtrees.push_back(std::move(item));
        };

        // Leaves
        for (int k : group.sinks) {
            TreeNode leaf;
            leaf.tree = treeIndex;
            leaf.sink = k;
            leaf.point = problem_.sinks[k].location;
            leaf.graphNode = graph_.stub(leaf.point, problem_.sinks[k].side, leaf.stubDbu);
            if (leaf.graphNode < 0) fail(20, "no channel reaches " + problem_.sinks[k].pin);
            // Every entry gets its own launch, which sets its slew inside the window and can be tuned alone.
            leaf.needsLaunch = problem_.sinks[k].isEntry();
            nodes.push_back(leaf);
            addSubtree(static_cast<int>(nodes.size()) - 1, 0.0);
        }
        for (const auto& pinName : group.cellPins) {
            const ClockCell* cell = problem_.clockCell(cellOfPin(pinName));
            TreeNode leaf;
            leaf.tree = treeIndex;
            leaf.cellPin = pinName;
            leaf.point = cell->origin;
            // A clock cell that drives a tree already built sits where that tree starts.
            double below = 0.0;
            for (const auto& other : problem_.clockNets) {
                if (cellOfPin(other.driver) == cell->name && treeDelay.count(other.name)) {
                    leaf.point = treePoint[other.name];
                    below = treeDelay[other.name] + nominalDelay(cell->master, nameOfPin(pinName), nameOfPin(other.driver));
                }
            }
            // A divider feeds a tree through the bypass mux.
            if (cell->role == "divider") {
                for (const auto& other : problem_.clockCells) {
                    if (other.role != "bypass_mux") continue;
                    std::string dividerNet;
                    for (const auto& pin : cell->pins)
                        if (pin.direction == "output") dividerNet = pin.net;
                    std::string bypassInput, bypassNet;
                    for (const auto& pin : other.pins) {
                        if (pin.direction == "input" && pin.net == dividerNet && !dividerNet.empty()) bypassInput = pin.name;
                        if (pin.direction == "output") bypassNet = pin.net;
                    }
                    if (bypassInput.empty() || !treeDelay.count(bypassNet)) continue;
                    leaf.point = treePoint[bypassNet];
                    std::string dividerOutput;
                    for (const auto& pin : cell->pins)
                        if (pin.direction == "output") dividerOutput = pin.name;
                    std::string bypassOutput;
                    for (const auto& pin : other.pins)
                        if (pin.direction == "output") bypassOutput = pin.name;
                    below = treeDelay[bypassNet] + nominalDelay(other.master, bypassInput, bypassOutput) +
                            nominalDelay(cell->master, nameOfPin(pinName), dividerOutput);
                }
            }
            // The bypass leg always carries cells, because its padding follows the divider's delay.
            leaf.needsLaunch = cell->role == "bypass_mux";
            leaf.graphNode = graph_.nearestWireOpen(leaf.point, leaf.stubDbu);
            if (leaf.graphNode < 0) fail(20, "no channel reaches " + pinName);
            nodes.push_back(leaf);
            addSubtree(static_cast<int>(nodes.size()) - 1, below);
        }

        // Every leaf must reach the driver
        {
            const ClockCell* driverCell = problem_.clockCell(cellOfPin(net.driver));
            const ClockPort* driverPort = problem_.port(net.driver);
            Point driverPoint = driverCell ? driverCell->origin
                                : driverPort ? driverPort->location
                                             : nodes[subtrees.front().node].point;
            long long offset = 0;
            int driverFine = graph_.nearestWireOpen(driverPoint, offset);
            int driverCoarse = coarse.node(graph_.centre(std::max(driverFine, 0)));
            if (!coarse.wireOpen(driverCoarse)) driverCoarse = coarse.nearestWireOpen(driverPoint, offset);
            std::vector<float> reach = coarse.distances(driverCoarse);
            for (const auto& subtree : subtrees) {
                if (std::isfinite(reach[subtree.coarseNode])) continue;
                const TreeNode& leaf = nodes[subtree.node];
                if (!graph_.route(driverFine, leaf.graphNode).empty()) continue;
                fail(20, "no channel reaches " + (leaf.sink >= 0 ? problem_.sinks[leaf.sink].pin : leaf.cellPin) +
                             " from the driver " + net.driver);
            }
        }

        // Merge the cheapest pair until one subtree is left
        const double padWeight = 0.5;
        while (subtrees.size() > 1) {
            std::size_t bestA = 0, bestB = 1;
            double bestCost = std::numeric_limits<double>::infinity();
            double bestX = 0.0, bestLength = 0.0;
            for (std::size_t a = 0; a < subtrees.size(); ++a)
                for (std::size_t b = a + 1; b < subtrees.size(); ++b) {
                    double length = subtrees[a].distance[subtrees[b].coarseNode];
                    if (!std::isfinite(length)) continue;
                    double x = (subtrees[b].delay - subtrees[a].delay + delayPerUm_ * length) / (2.0 * delayPerUm_);
                    x = std::clamp(x, 0.0, length);
                    double padding = std::fabs(subtrees[a].delay + delayPerUm_ * x - subtrees[b].delay - delayPerUm_ * (length - x));
                    double cost = length + padWeight * padding / delayPerUm_;
                    if (cost < bestCost) {
                        bestCost = cost;
                        bestA = a;
                        bestB = b;
                        bestX = x;
                        bestLength = length;
                    }
                }
            if (!std::isfinite(bestCost))
                fail(20, "the sinks of net " + net.name + " lie in channels that no route joins");

            // Walk from a towards b down b's distance map to the merge point
            const Subtree& first = subtrees[bestA];
            const Subtree& second = subtrees[bestB];
            int current = first.coarseNode;
            double travelled = 0.0;
            const int stepColumn[4] = {1, -1, 0, 0};
            const int stepRow[4] = {0, 0, 1, -1};
            while (travelled + 1e-9 < bestX && current != second.coarseNode) {
                int next = -1;
                float bestValue = second.distance[current];
                for (int k = 0; k < 4; ++k) {
                    int column = coarse.column(current) + stepColumn[k], row = coarse.row(current) + stepRow[k];
                    if (column < 0 || row < 0 || column >= coarse.columns() || row >= coarse.rows()) continue;
                    int candidate = coarse.node(column, row);
                    if (second.distance[candidate] < bestValue) {
                        bestValue = second.distance[candidate];
                        next = candidate;
                    }
                }
                if (next < 0) break;
                travelled += second.distance[current] - second.distance[next];
                current = next;
            }
            int mergeNode = graph_.node(coarse.centre(current));
            if (bestX <= 1e-9) mergeNode = nodes[first.node].graphNode;
            else if (bestX >= bestLength - 1e-9) mergeNode = nodes[second.node].graphNode;
            // Cells of the child edges start at the merge point, so it must be open to cells.
            if (!graph_.cellOpen(mergeNode)) {
                int open = graph_.nearestCellOpen(mergeNode, 400);
                if (open >= 0) mergeNode = open;
            }

            TreeNode merge;
            merge.tree = treeIndex;
            merge.graphNode = mergeNode;
            merge.point = graph_.centre(mergeNode);
            merge.children = {first.node, second.node};
            nodes.push_back(merge);
            int mergeIndex = static_cast<int>(nodes.size()) - 1;
            nodes[first.node].parent = mergeIndex;
            nodes[second.node].parent = mergeIndex;
            double reachFirst = graph_.pitchUm() * (std::abs(graph_.column(mergeNode) - graph_.column(nodes[first.node].graphNode)) +
                                                    std::abs(graph_.row(mergeNode) - graph_.row(nodes[first.node].graphNode)));
            double reachSecond = graph_.pitchUm() * (std::abs(graph_.column(mergeNode) - graph_.column(nodes[second.node].graphNode)) +
                                                     std::abs(graph_.row(mergeNode) - graph_.row(nodes[second.node].graphNode)));
            double delay = std::max(first.delay + delayPerUm_ * reachFirst, second.delay + delayPerUm_ * reachSecond);
            std::size_t high = std::max(bestA, bestB), low = std::min(bestA, bestB);
            subtrees.erase(subtrees.begin() + static_cast<long>(high));
            subtrees.erase(subtrees.begin() + static_cast<long>(low));
            addSubtree(mergeIndex, delay);
        }
        int top = subtrees.front().node;
        double topDelay = subtrees.front().delay;

        // Driver: a movable bypass mux or divider goes to the top of its tree, a bypass mux with its divider beside it.
        Tree tree;
        tree.net = net.name;
        tree.driverPin = net.driver;
        const ClockCell* driverCell = problem_.clockCell(cellOfPin(net.driver));
        if (driverCell && driverCell->movable && (driverCell->role == "bypass_mux" || driverCell->role == "divider")) {
            tree.driverPoint = nodes[top].point;
            moveTargets.push_back(PlannedMove{driverCell->name, driverCell->orient, nodes[top].point});
            std::string dividedInputNet;
            for (const auto& pin : driverCell->pins)
                if (pin.direction == "input" && pin.net != net.name) {
                    for (const auto& other : problem_.clockCells)
                        if (other.role == "divider" && other.movable)
                            for (const auto& otherPin : other.pins)
                                if (otherPin.direction == "output" && otherPin.net == pin.net &&
                                    std::none_of(moveTargets.begin(), moveTargets.end(), [&](const PlannedMove& move) { return move.cell == other.name; }))
                                    moveTargets.push_back(PlannedMove{other.name, other.orient, nodes[top].point});
                }
        } else if (driverCell) {
            tree.driverPoint = driverCell->origin;
        } else if (const ClockPort* port = problem_.port(net.driver)) {
            tree.driverPoint = port->location;
        } else {
            tree.driverPoint = nodes[top].point;
        }
        long long distance = 0;
        tree.driverNode = graph_.nearestWireOpen(tree.driverPoint, distance);
        if (tree.driverNode < 0) fail(20, "no channel reaches the driver " + net.driver);

        TreeNode root;
        root.tree = treeIndex;
        root.point = tree.driverPoint;
        root.graphNode = tree.driverNode;
        root.children = {top};
        nodes.push_back(root);
        tree.root = static_cast<int>(nodes.size()) - 1;
        nodes[top].parent = tree.root;
        trees.push_back(tree);
        treeDelay[net.name] = topDelay;
        treePoint[net.name] = nodes[top].point;
    }

    // Routes of every edge on the fine graph
    for (auto& node : nodes) {
        if (node.parent < 0) continue;
        node.path = graph_.route(nodes[node.parent].graphNode, node.graphNode);
        if (node.path.empty())
            fail(20, "no channel reaches " + (node.sink >= 0 ? problem_.sinks[node.sink].pin
                                              : !node.cellPin.empty() ? node.cellPin : std::string("a merge point")));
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
        placeRepeaters(node);
    }
}

void Trunk::placeRepeaters(TreeNode& node) {
    node.repeaterNodes.clear();
    double pathLength = graph_.pathLengthUm(node.path);
    for (int j = 1; j < node.segments; ++j) {
        double target = pathLength * j / node.segments;
        int index = static_cast<int>(std::lround(target / graph_.pitchUm()));
        index = std::clamp(index, 0, static_cast<int>(node.path.size()) - 1);
        int chosen = -1, shift = 0;
        for (int offset = 0; offset < static_cast<int>(node.path.size()); ++offset) {
            for (int candidate : {index - offset, index + offset}) {
                if (candidate < 0 || candidate >= static_cast<int>(node.path.size())) continue;
                if (graph_.cellOpen(node.path[candidate])) {
                    chosen = node.path[candidate];
                    shift = offset;
                    break;
                }
            }
            if (chosen >= 0) break;
        }
        // A route that hugs a partition runs inside its halo, where no cell may stand, so a repeater goes to the
        // open site nearest its place on the route rather than slide along the route to where the halo ends.
        if (shift > 1) {
            int beside = graph_.nearestCellOpen(node.path[index], std::min(shift - 1, 20));
            if (beside >= 0) chosen = beside;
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

void Trunk::changeRepeaters(int nodeIndex, int count) {
    TreeNode& node = nodes[nodeIndex];
    node.segments = std::max(1, count + 1);
    placeRepeaters(node);
    // The repeaters move, so none of them keeps the site it had.
    std::string prefix = "kcts_" + std::to_string(nodeIndex) + "_repeater";
    for (auto cell = pinned.begin(); cell != pinned.end();)
        cell = cell->first.rfind(prefix, 0) == 0 ? pinned.erase(cell) : std::next(cell);
}

void Trunk::keepRepeaters(int nodeIndex, const std::vector<Point>& points) {
    TreeNode& node = nodes[nodeIndex];
    node.repeaterNodes.clear();
    for (const Point& point : points) node.repeaterNodes.push_back(graph_.node(point));
    node.segments = static_cast<int>(node.repeaterNodes.size()) + 1;
}

void Trunk::buildPadChains() {
    // Pad cells: every delay cell and the two weakest buffers of each threshold voltage.
    candidateArea_.clear();
    for (const auto& candidate : problem_.candidates) candidateArea_.push_back(libraries_.area(candidate.name));
    std::vector<int> padTypes;
    std::map<std::string, std::vector<std::pair<double, int>>> buffersByVt;
    for (std::size_t k = 0; k < problem_.candidates.size(); ++k) {
        const CandidateCell& candidate = problem_.candidates[k];
        if (candidate.role == "delay") padTypes.push_back(static_cast<int>(k));
        if (candidate.role == "buffer") buffersByVt[candidate.vt].push_back({candidateArea_[k], static_cast<int>(k)});
    }
    for (auto& [vt, list] : buffersByVt) {
        std::sort(list.begin(), list.end());
        for (std::size_t i = 0; i < std::min<std::size_t>(2, list.size()); ++i) padTypes.push_back(list[i].second);
    }

    // Chains of up to four pads in the order of padTypes, each kept with the chain one pad shorter
    padChains_.assign(1, {});
    chainParent_.assign(1, -1);
    std::vector<int> frontier{0};
    for (int length = 1; length <= 4; ++length) {
        std::vector<int> next;
        for (int parent : frontier) {
            std::size_t first = 0;
            if (!padChains_[parent].empty())
                first = std::find(padTypes.begin(), padTypes.end(), padChains_[parent].back()) - padTypes.begin();
            for (std::size_t t = first; t < padTypes.size(); ++t) {
                PadChain extended = padChains_[parent];
                extended.push_back(padTypes[t]);
                padChains_.push_back(extended);
                chainParent_.push_back(parent);
                next.push_back(static_cast<int>(padChains_.size()) - 1);
            }
        }
        frontier = next;
    }
}

void Trunk::buildOptions(const std::vector<std::vector<double>>& edgeInputSlew, const std::vector<std::vector<double>>& edgeFallSlew) {
    slewProblems.clear();
    if (padChains_.empty()) buildPadChains();
    const std::vector<PadChain>& chains = padChains_;

    std::vector<int> launchTypes;
    for (std::size_t k = 0; k < problem_.candidates.size(); ++k)
        if (problem_.candidates[k].role == "buffer") launchTypes.push_back(static_cast<int>(k));
    std::vector<int> delayTypes;
    for (std::size_t k = 0; k < problem_.candidates.size(); ++k)
        if (problem_.candidates[k].role == "delay") delayTypes.push_back(static_cast<int>(k));

    // Pads of a chain stand a site or a row apart, and the weak delay cells feel even that wire, so each pad's
    // load counts the mean wire between pads in place, of its own edge where it has pads.
    std::map<int, std::pair<double, int>> padWireOf;
    double padWireSum = 0.0;
    int padWireCount = 0;
    for (const auto& cell : network.cells) {
        if (!cell.isNew || cell.role.rfind("pad", 0) != 0 || cell.outputs.empty()) continue;
        int net = network.pins[cell.outputs.front()].net;
        if (net < 0) continue;
        padWireOf[cell.edge].first += network.nets[net].lengthUm();
        padWireOf[cell.edge].second += 1;
        padWireSum += network.nets[net].lengthUm();
        ++padWireCount;
    }
    double padWireDefault = padWireCount > 0 ? padWireSum / padWireCount : 1.0;

    double slewLimit = 0.9 * problem_.settings.maxTransitionPs;
    std::size_t slowIndex = 0;
    for (std::size_t c = 0; c < problem_.corners.size(); ++c)
        if (problem_.corners[c] == slowCorner) slowIndex = c;
    std::vector<std::size_t> windowCorners;
    for (std::size_t c = 0; c < problem_.corners.size(); ++c)
        if (problem_.corners[c] == "slow") windowCorners.push_back(c);
    if (windowCorners.empty())
        for (std::size_t c = 0; c < problem_.corners.size(); ++c) windowCorners.push_back(c);
    auto windowMiss = [&](double slew) {
        return std::max({0.0, slew - problem_.settings.entrySlewHighPs, problem_.settings.entrySlewLowPs - slew});
    };
    std::vector<std::string> problemOf(nodes.size());
    auto buildNode = [&](std::size_t n) {
        TreeNode& node = nodes[n];
        std::vector<double> inputSlew(problem_.corners.size(), 20.0);
        if (n < edgeInputSlew.size())
            for (std::size_t c = 0; c < inputSlew.size() && c < edgeInputSlew[n].size(); ++c)
                if (edgeInputSlew[n][c] > 0) inputSlew[c] = edgeInputSlew[n][c];
        std::vector<double> fallSlew = inputSlew;
        if (n < edgeFallSlew.size())
            for (std::size_t c = 0; c < fallSlew.size() && c < edgeFallSlew[n].size(); ++c)
                if (edgeFallSlew[n][c] > 0) fallSlew[c] = edgeFallSlew[n][c];

        // Load of the launch cell: its wire with every wire that hangs on it, and the inputs at their ends
        double segment = hangingWire(static_cast<int>(n));
        std::map<std::string, double> nextCapacitance;
        for (const auto& corner : problem_.corners) nextCapacitance[corner] = hangingPins(static_cast<int>(n), corner);

        // The launch drives its wire through the wire's resistance, so its delay is taken at the effective
        // capacitance as the timing does. The routed net of the launch in place gives the wire when there is one.
        std::vector<double> wireResistance, wireCapacitance;
        const NetworkNet* launchNet = nullptr;
        auto placedCells = edgeCells.find(static_cast<int>(n));
        if (placedCells != edgeCells.end() && !placedCells->second.empty()) {
            const NetworkCell& last = network.cells[placedCells->second.back()];
            if (last.role == "launch" && !last.outputs.empty() && network.pins[last.outputs.front()].net >= 0)
                launchNet = &network.nets[network.pins[last.outputs.front()].net];
        }
        for (const auto& corner : problem_.corners) {
            const WireCorner& wire = wires_.corner(corner);
            if (launchNet) {
                wireResistance.push_back(wire.horizontalResistance * launchNet->horizontalUm + wire.verticalResistance * launchNet->verticalUm);
                wireCapacitance.push_back(wire.horizontalCapacitance * launchNet->horizontalUm +
                                          wire.verticalCapacitance * launchNet->verticalUm);
            } else {
                wireResistance.push_back(0.5 * (wire.horizontalResistance + wire.verticalResistance) * segment);
                wireCapacitance.push_back(0.5 * (wire.horizontalCapacitance + wire.verticalCapacitance) * segment);
            }
        }

        std::vector<double> padWire;
        auto ownPads = padWireOf.find(static_cast<int>(n));
        double padWireUm = ownPads != padWireOf.end() ? ownPads->second.first / ownPads->second.second : padWireDefault;
        for (const auto& corner : problem_.corners) {
            const WireCorner& wire = wires_.corner(corner);
            padWire.push_back(0.5 * (wire.horizontalCapacitance + wire.verticalCapacitance) * padWireUm + 2.0 * kPinAccessFf);
        }

        EdgeOption previous = node.option;
        node.options.clear();
        struct KeyHash {
            std::size_t operator()(const std::pair<long long, long long>& key) const {
                return std::hash<long long>()(key.first * 1000003LL + key.second);
            }
        };
        std::unordered_map<std::pair<long long, long long>, std::size_t, KeyHash> seen;
        if (!node.needsLaunch) {
            // No cell at all: the edge's wire hangs on the parent's net.
            EdgeOption none;
            none.delay.assign(problem_.corners.size(), 0.0);
            node.options.push_back(none);
        }
        // Arcs and input capacitances of every candidate, looked up once per corner
        std::vector<std::vector<const TimingArc*>> arcOf(problem_.corners.size());
        std::vector<std::vector<double>> inputOf(problem_.corners.size());
        for (std::size_t c = 0; c < problem_.corners.size(); ++c)
            for (const auto& candidate : problem_.candidates) {
                const LibertyCell& cell = libraries_.cell(problem_.corners[c], candidate.name);
                arcOf[c].push_back(cell.arc(candidate.input, candidate.output));
                const LibertyPin* pin = cell.pin(candidate.input);
                inputOf[c].push_back(pin ? pin->riseCapacitance : 1.0);
            }
        // A launch that drives its sink directly sets the sink's slew, which moves an entry's internal latency, so
        // the menu counts the wire to the sink and that shift too.
        bool direct = node.sink >= 0 && node.repeaterNodes.empty();
        bool entry = direct && problem_.sinks[node.sink].isEntry();
        std::vector<const LatencyTable*> tables(problem_.corners.size(), nullptr);
        if (entry)
            for (std::size_t c = 0; c < problem_.corners.size(); ++c)
                tables[c] = &problem_.masters.at(problem_.partition(problem_.sinks[node.sink].instance)->master).at(problem_.corners[c]);
        double middleSlew = 0.5 * (problem_.settings.entrySlewLowPs + problem_.settings.entrySlewHighPs);
        struct Stage {
            double delay = 0.0, sinkSlew = 0.0, pinSlew = 0.0;
        };
        // Via stacks at both ends of the launch's wire
        std::vector<double> driverVia(problem_.corners.size(), 0.0), loadVia(problem_.corners.size(), 0.0);
        for (std::size_t c = 0; c < problem_.corners.size() && segment > 0; ++c) {
            driverVia[c] = wires_.viaResistance(problem_.corners[c], wires_.cellPinLayer());
            loadVia[c] = wires_.viaResistance(problem_.corners[c], direct ? problem_.sinks[node.sink].layer : wires_.cellPinLayer());
        }
        auto launchStage = [&](std::size_t c, int launch, double slew, Edge edge) {
            const std::string& corner = problem_.corners[c];
            DriverTiming drive = driveWire(*arcOf[c][launch], edge, slew, wireResistance[c], wireCapacitance[c], nextCapacitance[corner],
                                           driverVia[c]);
            Stage stage{drive.delay, drive.pinSlew, drive.pinSlew};
            if (!direct) return stage;
            double elmore = (wireResistance[c] * (0.5 * wireCapacitance[c] + nextCapacitance[corner]) +
                             driverVia[c] * (wireCapacitance[c] + nextCapacitance[corner]) + loadVia[c] * nextCapacitance[corner]) *
                            1e-3;
            double wireDelay = 0.0;
            loadTiming(drive, elmore, wireDelay, stage.sinkSlew);
            double shift = entry ? tables[c]->sinkWindow(Edge::Rise, stage.sinkSlew)[1] - tables[c]->sinkWindow(Edge::Rise, middleSlew)[1] : 0.0;
            stage.delay += wireDelay + shift;
            return stage;
        };
        // The launch stage is smooth in its input slew, so it is timed on a 1 ps grid of slews and interpolated.
        std::vector<std::vector<std::vector<Stage>>> stageGrid(problem_.corners.size(),
                                                               std::vector<std::vector<Stage>>(problem_.candidates.size()));
        std::vector<std::vector<std::vector<char>>> stageKnown(problem_.corners.size(),
                                                               std::vector<std::vector<char>>(problem_.candidates.size()));
        auto gridStage = [&](std::size_t c, int launch, long index) {
            std::vector<Stage>& grid = stageGrid[c][launch];
            std::vector<char>& known = stageKnown[c][launch];
            if (index >= static_cast<long>(grid.size())) {
                grid.resize(index + 16);
                known.resize(index + 16, 0);
            }
            if (!known[index]) {
                grid[index] = launchStage(c, launch, static_cast<double>(index), Edge::Rise);
                known[index] = 1;
            }
            return grid[index];
        };
        auto interpolatedStage = [&](std::size_t c, int launch, double slew) {
            double floorSlew = std::floor(std::max(slew, 0.0));
            long index = static_cast<long>(floorSlew);
            double fraction = std::max(slew, 0.0) - floorSlew;
            Stage low = gridStage(c, launch, index), high = gridStage(c, launch, index + 1);
            return Stage{low.delay + fraction * (high.delay - low.delay), low.sinkSlew + fraction * (high.sinkSlew - low.sinkSlew),
                         low.pinSlew + fraction * (high.pinSlew - low.pinSlew)};
        };
        // Pads and launch of an option from the edge's input slew
        auto chainStage = [&](std::size_t c, const PadChain& chain, int launch, double slew) {
            double delay = 0.0;
            for (std::size_t s = 0; s < chain.size(); ++s) {
                const TimingArc* arc = arcOf[c][chain[s]];
                double load = inputOf[c][s + 1 < chain.size() ? chain[s + 1] : launch] + padWire[c];
                delay += arc->delay(Edge::Rise, slew, load);
                slew = arc->transition(Edge::Rise, slew, load);
            }
            Stage stage = interpolatedStage(c, launch, slew);
            stage.delay += delay;
            return stage;
        };

        // Launch cells within the capacitance and slew limits on this edge
        auto usable = [&](int launch) {
            const CandidateCell& launchCell = problem_.candidates[launch];
            for (const auto& corner : problem_.corners) {
                const WireCorner& wire = wires_.corner(corner);
                double load = 0.5 * (wire.horizontalCapacitance + wire.verticalCapacitance) * segment + nextCapacitance[corner];
                const LibertyPin* output = libraries_.cell(corner, launchCell.name).pin(launchCell.output);
                double limit = problem_.settings.maxCapacitanceFf;
                if (output && output->maxCapacitance > 0) limit = std::min(limit, output->maxCapacitance);
                if (load > limit) return false;
            }
            return stageSlew(launch, segment, nextCapacitance[slowCorner], slowCorner) <= slewLimit;
        };

        // Launches that keep an entry's slew inside its window on both edges, or else those that miss it least
        std::vector<int> nodeLaunchTypes = launchTypes;
        std::set<int> outsideWindow;
        if (entry) {
            std::vector<double> miss(problem_.candidates.size(), 0.0);
            auto leastMissOf = [&](const std::vector<int>& types) {
                double least = std::numeric_limits<double>::infinity();
                for (int launch : types) {
                    if (!usable(launch)) {
                        miss[launch] = std::numeric_limits<double>::infinity();
                        continue;
                    }
                    for (std::size_t c : windowCorners)
                        for (Edge edge : {Edge::Rise, Edge::Fall})
                            miss[launch] = std::max(miss[launch], windowMiss(launchStage(c, launch, edge == Edge::Rise ? inputSlew[c] : fallSlew[c], edge).sinkSlew));
                    least = std::min(least, miss[launch]);
                }
                return least;
            };
            double leastMiss = leastMissOf(launchTypes);

            // A short wire to the entry can leave even the weakest buffer below the window, so the delay cells
            // join the launches there. They are slower still and never invert.
            if (leastMiss > 1e-9 && leastMissOf(delayTypes) < leastMiss - 1e-9) {
                nodeLaunchTypes.insert(nodeLaunchTypes.end(), delayTypes.begin(), delayTypes.end());
                leastMiss = leastMissOf(nodeLaunchTypes);
            }
            for (int launch : nodeLaunchTypes)
                if (miss[launch] > leastMiss + 1e-9) outsideWindow.insert(launch);
        }

        // Every pad but the last of a chain sees the same load whatever the launch, so those stages are timed once
        // per chain from the chain one pad shorter.
        const std::size_t corners = problem_.corners.size();
        std::vector<std::vector<double>> prefixDelay(corners, std::vector<double>(chains.size(), 0.0));
        std::vector<std::vector<double>> prefixSlew(corners, std::vector<double>(chains.size(), 0.0));
        for (std::size_t c = 0; c < corners; ++c)
            for (std::size_t i = 1; i < chains.size(); ++i) {
                int parent = chainParent_[i];
                if (parent == 0) {
                    prefixSlew[c][i] = inputSlew[c];
                    continue;
                }
                const TimingArc* arc = arcOf[c][chains[parent].back()];
                double load = inputOf[c][chains[i].back()] + padWire[c];
                prefixDelay[c][i] = prefixDelay[c][parent] + arc->delay(Edge::Rise, prefixSlew[c][parent], load);
                prefixSlew[c][i] = arc->transition(Edge::Rise, prefixSlew[c][parent], load);
            }
        CornerValues optionDelay(corners), optionSlew(corners);

        for (int launch : nodeLaunchTypes) {
            if (outsideWindow.count(launch) || !usable(launch)) continue;

            double launchArea = candidateArea_[launch];
            for (std::size_t i = 0; i < chains.size(); ++i) {
                const PadChain& chain = chains[i];
                // A weak pad into a strong launch gives a slow edge on a short net, so such a pair stays off the
                // menu where its slew passes the planned limit.
                if (!chain.empty()) {
                    const TimingArc* arc = arcOf[slowIndex][chain.back()];
                    double load = inputOf[slowIndex][launch] + padWire[slowIndex];
                    if (arc->transition(Edge::Rise, prefixSlew[slowIndex][i], load) > problem_.settings.plannedTransitionPs())
                        continue;
                }
                for (std::size_t c = 0; c < corners; ++c) {
                    double chainDelay = 0.0, slew = inputSlew[c];
                    if (!chain.empty()) {
                        const TimingArc* arc = arcOf[c][chain.back()];
                        double load = inputOf[c][launch] + padWire[c];
                        chainDelay = prefixDelay[c][i] + arc->delay(Edge::Rise, prefixSlew[c][i], load);
                        slew = arc->transition(Edge::Rise, prefixSlew[c][i], load);
                    }
                    Stage stage = interpolatedStage(c, launch, slew);
                    optionDelay[c] = stage.delay + chainDelay;
                    optionSlew[c] = stage.pinSlew;
                }
                double area = launchArea;
                for (int pad : chain) area += candidateArea_[pad];
                bool inUse = launch == previous.launch && chain == previous.pads;
                auto key = std::make_pair(std::llround(optionDelay[0] * 4.0), std::llround(optionDelay[corners - 1] * 4.0));
                auto found = seen.find(key);
                if (found != seen.end()) {
                    // The option in use stays on the menu, otherwise the smaller of two equal options
                    const EdgeOption& held = node.options[found->second];
                    bool heldInUse = held.launch == previous.launch && held.pads == previous.pads;
                    if (!inUse && (heldInUse || area >= held.area)) continue;
                }
                EdgeOption option;
                option.pads = chain;
                option.launch = launch;
                option.area = area;
                option.delay = optionDelay;
                option.outputSlew = optionSlew;
                for (std::size_t c = 0; c < corners; ++c) option.inputCapacitance.push_back(inputOf[c][chain.empty() ? launch : chain.front()]);
                if (found == seen.end()) {
                    seen[key] = node.options.size();
                    node.options.push_back(std::move(option));
                } else {
                    node.options[found->second] = std::move(option);
                }
            }
        }
        // A held option that the menu left off goes back on it, timed like the rest.
        bool held = std::any_of(node.options.begin(), node.options.end(), [&](const EdgeOption& option) {
            return option.launch == previous.launch && option.pads == previous.pads;
        });
        if (holdOptions && node.optionIndex >= 0 && previous.launch >= 0 && !held) {
            EdgeOption option;
            option.pads = previous.pads;
            option.launch = previous.launch;
            option.area = candidateArea_[previous.launch];
            for (int pad : previous.pads) option.area += candidateArea_[pad];
            for (std::size_t c = 0; c < corners; ++c) {
                Stage stage = chainStage(c, previous.pads, previous.launch, inputSlew[c]);
                option.delay.push_back(stage.delay);
                option.outputSlew.push_back(stage.pinSlew);
                option.inputCapacitance.push_back(inputOf[c][previous.pads.empty() ? previous.launch : previous.pads.front()]);
            }
            node.options.push_back(std::move(option));
        }
        if (node.options.empty()) {
            EdgeOption option;
            option.launch = node.repeater;
            option.delay.assign(problem_.corners.size(), 0.0);
            node.options.push_back(option);
            problemOf[n] = "no launch cell meets the slew limit on the edge to " +
                           (node.sink >= 0 ? problem_.sinks[node.sink].pin : std::string("a merge point"));
        }
        int minimum = 0;
        for (std::size_t i = 0; i < node.options.size(); ++i) {
            const EdgeOption& option = node.options[i];
            const EdgeOption& best = node.options[minimum];
            if (option.delay[slowIndex] < best.delay[slowIndex] - 1e-9 ||
                (std::fabs(option.delay[slowIndex] - best.delay[slowIndex]) < 1e-9 && option.area < best.area))
                minimum = static_cast<int>(i);
        }
        node.minimumOption = minimum;
        // Keep the option in use when it is still on the menu
        int kept = -1;
        if (node.optionIndex >= 0)
            for (std::size_t i = 0; i < node.options.size(); ++i)
                if (node.options[i].launch == previous.launch && node.options[i].pads == previous.pads) kept = static_cast<int>(i);
        node.optionIndex = kept >= 0 ? kept : minimum;
        node.option = node.options[node.optionIndex];

        // How the arrivals below move with the edge's input slew, for the option in use. An entry hanging on its
        // parent's net moves with its internal latency.
        node.slewSensitivity.assign(problem_.corners.size(), 0.0);
        node.loadDelaySensitivity.assign(problem_.corners.size(), 0.0);
        node.loadSlewSensitivity.assign(problem_.corners.size(), 0.0);
        for (std::size_t c = 0; c < problem_.corners.size(); ++c) {
            // How the launch's delay and output slew move with a fF more on its net
            if (node.option.launch >= 0) {
                double slew = inputSlew[c];
                for (std::size_t j = 0; j < node.option.pads.size(); ++j) {
                    int next = j + 1 < node.option.pads.size() ? node.option.pads[j + 1] : node.option.launch;
                    slew = arcOf[c][node.option.pads[j]]->transition(Edge::Rise, slew, inputOf[c][next] + padWire[c]);
                }
                const std::string& corner = problem_.corners[c];
                DriverTiming more = driveWire(*arcOf[c][node.option.launch], Edge::Rise, slew, wireResistance[c], wireCapacitance[c],
                                              nextCapacitance[corner] + 0.5, driverVia[c]);
                DriverTiming less = driveWire(*arcOf[c][node.option.launch], Edge::Rise, slew, wireResistance[c], wireCapacitance[c],
                                              std::max(0.0, nextCapacitance[corner] - 0.5), driverVia[c]);
                double step = nextCapacitance[corner] + 0.5 - std::max(0.0, nextCapacitance[corner] - 0.5);
                node.loadDelaySensitivity[c] = (more.delay - less.delay) / step;
                node.loadSlewSensitivity[c] = (more.pinSlew - less.pinSlew) / step;
            }
            if (node.option.launch >= 0) {
                node.slewSensitivity[c] = (chainStage(c, node.option.pads, node.option.launch, inputSlew[c] + 2.0).delay -
                                           chainStage(c, node.option.pads, node.option.launch, std::max(0.0, inputSlew[c] - 2.0)).delay) /
                                          (inputSlew[c] + 2.0 - std::max(0.0, inputSlew[c] - 2.0));
            } else if (node.sink >= 0 && problem_.sinks[node.sink].isEntry()) {
                const LatencyTable& table = problem_.masters.at(problem_.partition(problem_.sinks[node.sink].instance)->master).at(problem_.corners[c]);
                node.slewSensitivity[c] = 0.5 * (table.sinkWindow(Edge::Rise, middleSlew + 1.0)[1] - table.sinkWindow(Edge::Rise, middleSlew - 1.0)[1]);
            }
        }
    };

    // An edge's launch load counts the options of the edges below it, so the menus are built in waves from the
    // leaves up, and the edges of one wave share out over the threads.
    std::vector<int> height(nodes.size(), -1);
    std::function<int(int)> heightOf = [&](int n) {
        if (height[n] < 0) {
            height[n] = 0;
            for (int child : nodes[n].children) height[n] = std::max(height[n], heightOf(child) + 1);
        }
        return height[n];
    };
    std::vector<std::vector<std::size_t>> waves;
    for (std::size_t n = 0; n < nodes.size(); ++n) {
        if (nodes[n].parent < 0) continue;
        std::size_t wave = static_cast<std::size_t>(heightOf(static_cast<int>(n)));
        if (waves.size() <= wave) waves.resize(wave + 1);
        waves[wave].push_back(n);
    }
    for (const auto& wave : waves) {
        std::atomic<std::size_t> next{0};
        auto work = [&]() {
            for (std::size_t i = next++; i < wave.size(); i = next++) buildNode(wave[i]);
        };
        std::vector<std::thread> workers;
        for (int t = 1; t < std::min<int>(threads, static_cast<int>(wave.size())); ++t) workers.emplace_back(work);
        work();
        for (auto& worker : workers) worker.join();
    }
    for (const auto& problem : problemOf)
        if (!problem.empty()) slewProblems.push_back(problem);
}

void Trunk::routeNet(NetworkNet& net) {
    net.route.clear();
    net.loadDistance.assign(net.loads.size(), 0.0);
    net.horizontalUm = net.verticalUm = 0.0;
    if (net.driver < 0) return;
    const NetworkPin& driver = network.pins[net.driver];
    if (driver.role == PinRole::Port && driver.cell < 0 && !problem_.port(driver.name)) {
        // A port without a location is taken to sit at its first load.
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
                routeProblems.push_back("no channel route for net " + net.name + " to " + load.name);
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
    leafOfPin_.clear();
    netEdges.clear();
    edgeCells.clear();
    routeProblems.clear();
    legalisationShift.clear();

    // Moved clock cells take legal sites first
    FreeSpace space(problem_);
    moves.clear();
    for (const auto& target : moveTargets) {
        const ClockCell* cell = problem_.clockCell(target.cell);
        double siteArea = problem_.micrometres(problem_.geometry.siteWidth) * problem_.micrometres(problem_.geometry.siteHeight);
        int width = std::max(1, static_cast<int>(std::ceil(libraries_.area(cell->master) / siteArea - 1e-6)));
        Point origin;
        std::string orient;
        long long displacement = 0;
        if (!space.place(target.origin, width, origin, orient, displacement))
            fail(20, "no free legal site for the moved cell " + target.cell);
        moves.push_back(PlannedMove{target.cell, orient, origin});
    }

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
    for (std::size_t n = 0; n < nodes.size(); ++n) {
        const TreeNode& node = nodes[n];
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
        std::vector<int> stages(node.option.pads.begin(), node.option.pads.end());
        if (node.option.launch >= 0) stages.push_back(node.option.launch);
        else netEdges[parentNet].push_back(nodeIndex);
        std::string prefix = "kcts_" + std::to_string(nodeIndex) + "_";
        int netNumber = 0;
        for (std::size_t s = 0; s < stages.size(); ++s) {
            int input = -1, output = -1;
            bool launch = s + 1 == stages.size();
            int cell = addNewCell(stages[s], startPoint, launch ? "launch" : "pad" + std::to_string(s), nodeIndex, input, output);
            edgeCells[nodeIndex].push_back(cell);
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
            leafOfPin_[sinkPin_[node.sink]] = nodeIndex;
        } else if (!node.cellPin.empty()) {
            connect(currentNet, network.findPin(node.cellPin));
            leafOfPin_[network.findPin(node.cellPin)] = nodeIndex;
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
            // Leaves are taken off their start net and connected again, so they count as added.
            for (int load : net.loads)
                if (leafPins.count(network.pins[load].name) ||
                    (original && std::find(original->loads.begin(), original->loads.end(), network.pins[load].name) == original->loads.end()))
                    net.addedLoads.push_back(load);
        }

    // Legal sites. A cell of an earlier plan on an edge that is not re-padded takes its own site first. A cell kept
    // from an earlier realisation keeps its site when its width is unchanged, and otherwise goes to the free site
    // nearest it, so a change of master moves no wire far.
    std::map<std::string, int> widthOf;
    for (const auto& candidate : problem_.candidates) widthOf[candidate.name] = candidate.widthSites;
    std::vector<char> placed(network.cells.size(), 0);
    std::vector<Point> planned(network.cells.size());
    for (std::size_t c = 0; c < network.cells.size(); ++c) planned[c] = network.cells[c].location;
    auto centreOf = [&](const Point& origin, int width) {
        return Point{origin.x + width * problem_.geometry.siteWidth / 2, origin.y + problem_.geometry.siteHeight / 2};
    };
    for (std::size_t c = 0; c < network.cells.size(); ++c) {
        NetworkCell& cell = network.cells[c];
        auto found = kept.find(cell.name);
        if (!cell.isNew || found == kept.end()) continue;
        const PlannedCell& earlier = found->second;
        if (cell.master != earlier.master)
            throw std::logic_error("kept cell " + cell.name + " has master " + cell.master + " instead of " + earlier.master);
        if (!space.take(earlier.origin, cell.widthSites))
            fail(2, "the earlier plan's " + cell.name + " (" + earlier.master + ") at [" + std::to_string(earlier.origin.x) + ", " +
                        std::to_string(earlier.origin.y) + "] no longer has a free legal site, so plan without --previous");
        cell.origin = earlier.origin;
        cell.orient = earlier.orient;
        cell.location = centreOf(cell.origin, cell.widthSites);
        legalisationShift[static_cast<int>(c)] = 0;
        placed[c] = 1;
    }
    for (std::size_t c = 0; c < network.cells.size(); ++c) {
        NetworkCell& cell = network.cells[c];
        auto found = pinned.find(cell.name);
        if (!cell.isNew || placed[c] || found == pinned.end()) continue;
        auto width = widthOf.find(found->second.master);
        if (width == widthOf.end() || width->second != cell.widthSites) continue;
        if (!space.reserve(found->second.origin, cell.widthSites)) continue;
        cell.origin = found->second.origin;
        cell.orient = found->second.orient;
        cell.location = centreOf(cell.origin, cell.widthSites);
        legalisationShift[static_cast<int>(c)] = manhattan(planned[c], cell.location);
        placed[c] = 1;
    }
    for (std::size_t c = 0; c < network.cells.size(); ++c) {
        NetworkCell& cell = network.cells[c];
        if (!cell.isNew || placed[c]) continue;
        Point desired = cell.location;
        auto found = pinned.find(cell.name);
        if (found != pinned.end()) {
            auto width = widthOf.find(found->second.master);
            desired = centreOf(found->second.origin, width == widthOf.end() ? cell.widthSites : width->second);
        }
        Point origin;
        std::string orient;
        long long displacement = 0;
        if (!space.place(desired, cell.widthSites, origin, orient, displacement))
            fail(20, "no free legal site for " + cell.name + " (" + cell.master + ")");
        cell.origin = origin;
        cell.orient = orient;
        cell.location = centreOf(origin, cell.widthSites);
        legalisationShift[static_cast<int>(c)] = manhattan(planned[c], cell.location);
    }

    // Routes
    for (auto& net : network.nets) routeNet(net);
}

void Trunk::pinCurrentCells() {
    // Cells gone from the network drop out, so a stale site never comes back with a later cell of that name.
    if (network.cells.empty()) return;
    pinned.clear();
    for (const auto& cell : network.cells)
        if (cell.isNew) pinned[cell.name] = PlannedCell{cell.name, cell.master, cell.orient, cell.origin, 0};
}

double Trunk::hangingWire(int nodeIndex) const {
    const TreeNode& node = nodes[nodeIndex];
    double length = (graph_.pathLengthUm(node.path) + problem_.micrometres(node.stubDbu)) / std::max(1, node.segments);
    if (node.segments > 1 || node.isLeaf()) return length;
    for (int child : node.children)
        if (nodes[child].option.launch < 0 && nodes[child].option.pads.empty()) length += hangingWire(child);
    return length;
}

double Trunk::hangingPins(int nodeIndex, const std::string& corner) const {
    const TreeNode& node = nodes[nodeIndex];
    auto inputCapacitance = [&](int candidate) {
        const CandidateCell& cell = problem_.candidates[candidate];
        const LibertyPin* pin = libraries_.cell(corner, cell.name).pin(cell.input);
        return pin ? pin->riseCapacitance : 1.0;
    };
    if (node.segments > 1) return inputCapacitance(node.repeater);
    if (node.sink >= 0) return problem_.sinks[node.sink].capacitance.at(corner);
    if (!node.cellPin.empty()) {
        const ClockCell* cell = problem_.clockCell(cellOfPin(node.cellPin));
        const LibertyPin* pin = libraries_.cell(corner, cell->master).pin(nameOfPin(node.cellPin));
        return pin ? pin->riseCapacitance : 1.0;
    }
    double total = 0.0;
    for (int child : node.children) {
        const EdgeOption& option = nodes[child].option;
        if (!option.pads.empty()) total += inputCapacitance(option.pads.front());
        else if (option.launch >= 0) total += inputCapacitance(option.launch);
        else total += hangingPins(child, corner);
    }
    return total;
}

double Trunk::wireBelow(int nodeIndex) const {
    const TreeNode& node = nodes[nodeIndex];
    double length = graph_.pathLengthUm(node.path) + problem_.micrometres(node.stubDbu);
    for (int child : node.children) length += wireBelow(child);
    return length;
}

double Trunk::longestSpanUm(int nodeIndex) const {
    const TreeNode& node = nodes[nodeIndex];
    Point last = graph_.centre(nodes[node.parent].graphNode);
    long long longest = 0;
    for (int stop : node.repeaterNodes) {
        Point next = graph_.centre(stop);
        longest = std::max(longest, manhattan(last, next));
        last = next;
    }
    longest = std::max(longest, manhattan(last, graph_.centre(node.graphNode)) + node.stubDbu);
    return problem_.micrometres(longest);
}

double Trunk::repeaterSlew(double lengthUm) const {
    const CandidateCell& candidate = problem_.candidates[repeaterCell_];
    const LibertyPin* input = libraries_.cell(slowCorner, candidate.name).pin(candidate.input);
    return stageSlew(repeaterCell_, lengthUm, input ? input->riseCapacitance : 1.0, slowCorner);
}

std::vector<int> Trunk::edgesAbove(int nodeIndex) const {
    std::vector<int> result;
    for (int n = nodeIndex; n >= 0 && nodes[n].parent >= 0; n = nodes[n].parent) result.push_back(n);
    return result;
}

std::vector<int> Trunk::treeEdges(const std::vector<int>& pins) const {
    std::set<int> edges;
    for (int pin : pins) {
        auto found = leafOfPin_.find(pin);
        if (found == leafOfPin_.end()) continue;
        for (int edge : edgesAbove(found->second)) edges.insert(edge);
    }
    return std::vector<int>(edges.begin(), edges.end());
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
    return treeEdges(pins);
}

}  // namespace kcts
