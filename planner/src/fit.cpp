#include "fit.hpp"

#include "linear_program.hpp"

#include <algorithm>
#include <atomic>
#include <cmath>
#include <set>
#include <thread>

namespace kcts {

namespace {

struct Linear {
    double constant = 0.0;
    std::map<int, double> terms;

    Linear& add(const Linear& other, double scale) {
        constant += scale * other.constant;
        for (const auto& [variable, coefficient] : other.terms) terms[variable] += scale * coefficient;
        return *this;
    }
    std::vector<std::pair<int, double>> list() const {
        std::vector<std::pair<int, double>> result;
        for (const auto& [variable, coefficient] : terms)
            if (coefficient != 0.0) result.push_back({variable, coefficient});
        return result;
    }
    double value(const std::vector<double>& values) const {
        double result = constant;
        for (const auto& [variable, coefficient] : terms) result += coefficient * values[variable];
        return result;
    }
};

// The same expression as a flat list, for fast evaluation
struct Flat {
    double constant = 0.0;
    std::vector<std::pair<int, double>> terms;
    Flat() = default;
    explicit Flat(const Linear& linear) : constant(linear.constant), terms(linear.list()) {}
    double value(const std::vector<double>& values) const {
        double result = constant;
        for (const auto& [variable, coefficient] : terms) result += coefficient * values[variable];
        return result;
    }
};

void addAtMost(LinearProgram& program, const Linear& expression, double bound) {
    program.addConstraint(expression.list(), LinearProgram::Sense::LessEqual, bound - expression.constant);
}

void addAtLeast(LinearProgram& program, const Linear& expression, double bound) {
    program.addConstraint(expression.list(), LinearProgram::Sense::GreaterEqual, bound - expression.constant);
}

constexpr double skewWeight = 1.0e4;
constexpr double capWeight = 1.0e5;
constexpr double padWeight = 0.05;
constexpr double tnsWeight = 1.0;
constexpr double holdWithinWeight = 2.0;
constexpr double holdBeyondWeight = 100.0;
constexpr double worseTnsWeight = 1.0e3;
constexpr double modeWeight = 1.0;
// Skew below the target still counts a little, so spare padding goes to a smaller worst skew.
constexpr double worstSkewWeight = 0.5;

// Rows of the fit in the pad variables only: one variable per edge and corner, the extra delay above the edge's
// fastest option.
struct FitModel {
    int modes = 0, corners = 0, sinks = 0;
    std::vector<int> edges;
    std::vector<std::vector<int>> variable;           // [edge slot][corner]
    std::vector<std::vector<double>> currentExtra;    // [edge slot][corner]
    std::vector<std::vector<std::vector<double>>> optionExtra;  // [edge slot][option][corner]
    std::vector<std::vector<double>> optionArea;      // [edge slot][option]
    std::vector<bool> editable;
    std::vector<std::vector<char>> allowed;           // [edge slot][option]
    int variables = 0;

    struct SkewRow {
        int mode, corner;
        Linear expression;
        double bound;
        Flat flat;
        double window = 0.0;  // the row's skew is expression - window
    };
    std::vector<SkewRow> skewRows, capRows;

    struct Group {
        int mode, corner, from, to;
        Linear shift;  // setup slack = setup + shift
        Linear hold;   // hold slack
        std::vector<double> setups;
        std::vector<std::pair<double, double>> buckets;
        double holdAllowance = 0.0;
        Flat flatShift, flatHold;
    };
    std::vector<Group> groups;
    std::vector<std::vector<std::vector<Linear>>> arrival;  // [mode][corner][sink]
    // Difference between two modes of a sink's offset from a reference sink whose clock path is the same in both
    std::vector<Linear> modeRows;
    std::vector<Flat> flatModeRows;
    double holdMargin = 0.0;

    std::vector<std::vector<double>> tnsReference;  // [mode][corner], schedule may not fall below it
    bool scheduling = false;

    std::vector<double> valuesOf(const std::vector<int>& choice) const {
        std::vector<double> values(variables, 0.0);
        for (std::size_t e = 0; e < edges.size(); ++e)
            for (int c = 0; c < corners; ++c) values[variable[e][c]] = optionExtra[e][choice[e]][c];
        return values;
    }

    void flatten() {
        flatModeRows.clear();
        for (const auto& row : modeRows) flatModeRows.push_back(Flat(row));
        for (auto& row : skewRows) row.flat = Flat(row.expression);
        for (auto& row : capRows) row.flat = Flat(row.expression);
        for (auto& group : groups) {
            group.flatShift = Flat(group.shift);
            group.flatHold = Flat(group.hold);
        }
    }

    double tns(const Group& group, const std::vector<double>& values) const {
        double shift = group.flatShift.value(values), total = 0.0;
        for (double setup : group.setups) total += std::min(0.0, setup + shift);
        return total;
    }

    // The programme's objective at a point, with every excess taken at its least value.
    double objective(const std::vector<double>& values, const std::vector<double>& area) const {
        std::vector<std::vector<double>> excess(modes, std::vector<double>(corners, 0.0)), capExcess = excess, worst = excess;
        for (const auto& row : skewRows) {
            double value = row.flat.value(values);
            excess[row.mode][row.corner] = std::max(excess[row.mode][row.corner], value - row.bound);
            worst[row.mode][row.corner] = std::max(worst[row.mode][row.corner], value - row.window);
        }
        for (const auto& row : capRows)
            capExcess[row.mode][row.corner] = std::max(capExcess[row.mode][row.corner], row.flat.value(values) - row.bound);
        double total = 0.0;
        for (int m = 0; m < modes; ++m)
            for (int c = 0; c < corners; ++c)
                total += skewWeight * excess[m][c] + capWeight * capExcess[m][c] + worstSkewWeight * worst[m][c];
        for (int v = 0; v < variables; ++v) total += padWeight * values[v];
        for (double a : area) total += 0.01 * a;
        for (const auto& row : flatModeRows) total += modeWeight * std::fabs(row.value(values));
        if (scheduling) {
            std::vector<std::vector<double>> negative(modes, std::vector<double>(corners, 0.0));
            for (const auto& group : groups) {
                double value = tns(group, values);
                negative[group.mode][group.corner] += value;
                total -= tnsWeight * value;
                double shortfall = std::max(0.0, holdMargin - group.flatHold.value(values));
                double within = std::min(shortfall, group.holdAllowance);
                total += holdWithinWeight * within + holdBeyondWeight * (shortfall - within);
            }
            for (int m = 0; m < modes; ++m)
                for (int c = 0; c < corners; ++c)
                    if (negative[m][c] < tnsReference[m][c]) total += worseTnsWeight * (tnsReference[m][c] - negative[m][c]);
        }
        return total;
    }
};

}  // namespace

SinkTimes collectSinkTimes(const Trunk& trunk, const Targets& targets, int threads) {
    const Problem& problem = trunk.problem();
    SinkTimes times;
    std::size_t modes = problem.modes.size(), corners = problem.corners.size(), sinks = problem.sinks.size();
    times.arrival.assign(modes, std::vector<std::vector<double>>(corners, std::vector<double>(sinks, 0.0)));
    times.slew = times.arrival;
    times.clocked.assign(modes, std::vector<std::vector<char>>(corners, std::vector<char>(sinks, 0)));
    times.timing.assign(modes, std::vector<ModeCornerTiming>(corners));

    // Every mode and corner is timed on its own, so they share out over the threads.
    std::size_t jobs = modes * corners;
    std::atomic<std::size_t> nextJob{0};
    auto work = [&]() {
        for (std::size_t job = nextJob++; job < jobs; job = nextJob++)
            times.timing[job / corners][job % corners] =
                timeNetwork(trunk.context(), trunk.network, problem.modes[job / corners], problem.corners[job % corners]);
    };
    std::vector<std::thread> workers;
    for (int t = 1; t < std::min<int>(threads, static_cast<int>(jobs)); ++t) workers.emplace_back(work);
    work();
    for (auto& worker : workers) worker.join();

    for (std::size_t m = 0; m < modes; ++m)
        for (std::size_t c = 0; c < corners; ++c) {
            for (std::size_t k = 0; k < sinks; ++k) {
                if (!problem.sinks[k].modes.count(problem.modes[m].name)) continue;
                int edge = static_cast<int>(targets.activeEdge(static_cast<int>(k), static_cast<int>(m)));
                const PinTiming& pin = times.timing[m][c].pins[trunk.sinkPin(static_cast<int>(k))];
                if (!pin.reached[edge]) continue;
                times.clocked[m][c][k] = 1;
                times.arrival[m][c][k] = pin.arrival[edge];
                times.slew[m][c][k] = pin.slew[edge];
            }
        }
    return times;
}

double internalLatency(const Problem& problem, const Targets& targets, int sink, int mode, int corner, double slew) {
    const Sink& item = problem.sinks[sink];
    if (!item.isEntry()) return 0.0;
    const std::string& master = problem.partition(item.instance)->master;
    const LatencyTable& table = problem.masters.at(master).at(problem.corners[corner]);
    Edge edge = targets.activeEdge(sink, mode);
    double deepest = table.sinkWindow(edge, slew)[2];
    for (const auto& port : table.ports) deepest = std::max(deepest, table.portWindow(port, edge, slew)[1]);
    return deepest;
}

Schedule fitAndSchedule(const Trunk& trunk, const Targets& targets, const SinkTimes& times, const FitSettings& settings) {
    const Problem& problem = trunk.problem();
    FitModel model;
    model.modes = static_cast<int>(problem.modes.size());
    model.corners = static_cast<int>(problem.corners.size());
    model.sinks = static_cast<int>(problem.sinks.size());
    model.holdMargin = problem.settings.holdMarginPs;
    const int modes = model.modes, corners = model.corners, sinks = model.sinks;
    const double late = problem.settings.derateLate - 1.0;
    const double early = 1.0 - problem.settings.derateEarly;
    Schedule result;

    // Pad variables
    std::set<int> editable(settings.editable.begin(), settings.editable.end());
    std::map<int, int> slotOf;
    for (std::size_t n = 0; n < trunk.nodes.size(); ++n) {
        const TreeNode& node = trunk.nodes[n];
        if (node.parent < 0 || node.options.empty()) continue;
        int slot = static_cast<int>(model.edges.size());
        slotOf[static_cast<int>(n)] = slot;
        model.edges.push_back(static_cast<int>(n));
        const EdgeOption& minimum = node.options[node.minimumOption];
        std::vector<std::vector<double>> extras;
        std::vector<double> areas;
        std::vector<char> allowed;
        bool hasCell = node.option.launch >= 0 || !node.option.pads.empty();
        for (const auto& option : node.options) {
            std::vector<double> extra(corners);
            for (int c = 0; c < corners; ++c) extra[c] = option.delay[c] - minimum.delay[c];
            extras.push_back(extra);
            areas.push_back(option.area);
            bool optionHasCell = option.launch >= 0 || !option.pads.empty();
            allowed.push_back(!settings.keepLaunchStatus || optionHasCell == hasCell);
        }
        model.allowed.push_back(allowed);
        model.optionExtra.push_back(extras);
        model.optionArea.push_back(areas);
        model.currentExtra.push_back(extras[node.optionIndex]);
        model.editable.push_back(editable.empty() || editable.count(static_cast<int>(n)) > 0);
        std::vector<int> variables(corners);
        for (int c = 0; c < corners; ++c) variables[c] = model.variables++;
        model.variable.push_back(variables);
    }

    // Arrivals as linear expressions in the pad variables
    std::vector<std::vector<std::vector<int>>> paths(modes, std::vector<std::vector<int>>(sinks));
    std::vector<std::vector<std::vector<int>>> pathPins(modes, std::vector<std::vector<int>>(sinks));
    for (int m = 0; m < modes; ++m)
        for (int k = 0; k < sinks; ++k)
            if (problem.sinks[k].modes.count(problem.modes[m].name))
                paths[m][k] = trunk.tracePath(k, problem.modes[m], pathPins[m][k]);
    auto arrival = [&](int m, int c, int k) {
        Linear expression;
        expression.constant = times.arrival[m][c][k];
        for (int edge : paths[m][k]) {
            auto found = slotOf.find(edge);
            if (found == slotOf.end()) continue;
            expression.terms[model.variable[found->second][c]] += 1.0;
            expression.constant -= model.currentExtra[found->second][c];
        }
        return expression;
    };
    // Delay from where two sinks' clock paths part to the first sink
    auto unshared = [&](int m, int c, int first, int second) {
        const std::vector<int>& a = pathPins[m][first];
        const std::vector<int>& b = pathPins[m][second];
        std::size_t common = 0;
        while (common < a.size() && common < b.size() && a[common] == b[common]) ++common;
        Linear expression = arrival(m, c, first);
        double split = 0.0;
        if (common > 0) {
            const PinTiming& pin = times.timing[m][c].pins[a[common - 1]];
            split = std::max(pin.arrival[0], pin.arrival[1]);
        }
        expression.constant -= split;
        std::set<int> shared(paths[m][second].begin(), paths[m][second].end());
        for (int edge : paths[m][first]) {
            if (!shared.count(edge)) continue;
            auto found = slotOf.find(edge);
            if (found == slotOf.end()) continue;
            expression.terms[model.variable[found->second][c]] -= 1.0;
            expression.constant += model.currentExtra[found->second][c];
        }
        return expression;
    };

    model.arrival.assign(modes, std::vector<std::vector<Linear>>(corners, std::vector<Linear>(sinks)));
    for (int m = 0; m < modes; ++m)
        for (int c = 0; c < corners; ++c) {
            double target = problem.settings.skewTargetPs.at(problem.modes[m].name).at(problem.corners[c]);
            double cap = problem.settings.insertionCapPs.at(problem.modes[m].name).at(problem.corners[c]);
            for (int k = 0; k < sinks; ++k)
                if (times.clocked[m][c][k]) model.arrival[m][c][k] = arrival(m, c, k);
            for (const auto& bound : targets.bounds(m, c, times.slew[m][c])) {
                if (!times.clocked[m][c][bound.fromSink] || !times.clocked[m][c][bound.toSink]) continue;
                Linear difference = model.arrival[m][c][bound.toSink];
                difference.add(model.arrival[m][c][bound.fromSink], -1.0);
                model.skewRows.push_back({m, c, difference, target - settings.marginPs + bound.upper, {}, bound.upper});
                Linear reverse = model.arrival[m][c][bound.fromSink];
                reverse.add(model.arrival[m][c][bound.toSink], -1.0);
                model.skewRows.push_back({m, c, reverse, target - settings.marginPs + bound.lower, {}, bound.lower});

                FitModel::Group group;
                group.mode = m;
                group.corner = c;
                group.from = bound.fromSink;
                group.to = bound.toSink;
                group.setups = bound.setups;
                // Setup: launch late and capture early on the unshared trunk, hold the other way round.
                group.shift = difference;
                group.shift.add(unshared(m, c, bound.fromSink, bound.toSink), -late);
                group.shift.add(unshared(m, c, bound.toSink, bound.fromSink), -early);
                group.hold.constant = bound.holdMinimum;
                group.hold.add(difference, -1.0);
                group.hold.add(unshared(m, c, bound.toSink, bound.fromSink), -late);
                group.hold.add(unshared(m, c, bound.fromSink, bound.toSink), -early);
                std::vector<double> sorted = bound.setups;
                std::sort(sorted.begin(), sorted.end());
                const std::size_t maximumBuckets = 6;
                std::size_t perBucket = (sorted.size() + maximumBuckets - 1) / maximumBuckets;
                for (std::size_t i = 0; i < sorted.size(); i += perBucket) {
                    std::size_t end = std::min(sorted.size(), i + perBucket);
                    double sum = 0.0;
                    for (std::size_t j = i; j < end; ++j) sum += sorted[j];
                    group.buckets.push_back({sum / double(end - i), double(end - i)});
                }
                model.groups.push_back(group);
            }
            for (int k = 0; k < sinks; ++k) {
                if (!times.clocked[m][c][k]) continue;
                Linear insertion = model.arrival[m][c][k];
                insertion.constant += internalLatency(problem, targets, k, m, c, times.slew[m][c][k]);
                model.capRows.push_back({m, c, insertion, cap - settings.capMarginPs, {}, 0.0});
            }
        }

    // Step 6: sinks whose clock path differs between modes follow a reference sink whose path does not
    for (int first = 0; first < modes; ++first)
        for (int second = first + 1; second < modes; ++second) {
            int reference = -1;
            std::vector<int> differing;
            for (int k = 0; k < sinks; ++k) {
                bool both = true;
                for (int c = 0; c < corners; ++c) both = both && times.clocked[first][c][k] && times.clocked[second][c][k];
                if (!both) continue;
                if (paths[first][k] == paths[second][k]) {
                    if (reference < 0) reference = k;
                } else {
                    differing.push_back(k);
                }
            }
            if (reference < 0) continue;
            for (int k : differing)
                for (int c = 0; c < corners; ++c) {
                    Linear row = model.arrival[second][c][k];
                    row.add(model.arrival[second][c][reference], -1.0);
                    row.add(model.arrival[first][c][k], -1.0);
                    row.add(model.arrival[first][c][reference], 1.0);
                    model.modeRows.push_back(row);
                }
        }
    model.flatten();

    // Phase one: padding that meets the skew rows and the cap, with the least delay
    LinearProgram program;
    for (std::size_t e = 0; e < model.edges.size(); ++e) {
        std::vector<double> low(corners, 1e30), high(corners, 0.0);
        for (std::size_t o = 0; o < model.optionExtra[e].size(); ++o) {
            if (!model.allowed[e][o]) continue;
            for (int c = 0; c < corners; ++c) {
                high[c] = std::max(high[c], model.optionExtra[e][o][c]);
                low[c] = std::min(low[c], model.optionExtra[e][o][c]);
            }
        }
        for (int c = 0; c < corners; ++c) {
            if (model.editable[e]) program.addVariable(padWeight, std::min(std::max(0.0, low[c]), high[c]), high[c]);
            else program.addVariable(0.0, model.currentExtra[e][c], model.currentExtra[e][c]);
        }
    }
    int reference = 0;
    for (int c = 0; c < corners; ++c)
        if (problem.corners[c] == trunk.slowCorner) reference = c;
    for (std::size_t e = 0; e < model.edges.size(); ++e) {
        if (!model.editable[e]) continue;
        // Achievable ratio of extra delay between corners
        for (int c = 0; c < corners; ++c) {
            if (c == reference) continue;
            double ratioLow = 1e9, ratioHigh = 0.0;
            for (std::size_t o = 0; o < model.optionExtra[e].size(); ++o) {
                const auto& extra = model.optionExtra[e][o];
                if (!model.allowed[e][o] || extra[reference] < 2.0 || extra[c] <= 0.0) continue;
                ratioLow = std::min(ratioLow, extra[c] / extra[reference]);
                ratioHigh = std::max(ratioHigh, extra[c] / extra[reference]);
            }
            int base = model.variable[e][reference], other = model.variable[e][c];
            if (ratioHigh <= 0.0) {
                program.addConstraint({{other, 1.0}}, LinearProgram::Sense::LessEqual, 0.0);
                program.addConstraint({{base, 1.0}}, LinearProgram::Sense::LessEqual, 0.0);
                continue;
            }
            program.addConstraint({{other, 1.0}, {base, -ratioLow}}, LinearProgram::Sense::GreaterEqual, 0.0);
            program.addConstraint({{other, 1.0}, {base, -ratioHigh}}, LinearProgram::Sense::LessEqual, 0.0);
        }
    }
    for (const auto& row : model.modeRows) {
        int deviation = program.addVariable(modeWeight);
        Linear above = row, below = row;
        above.terms[deviation] -= 1.0;
        addAtMost(program, above, 0.0);
        below.terms[deviation] += 1.0;
        addAtLeast(program, below, 0.0);
    }

    // After a netlist drop the padding moves as little as it can from what the earlier plan placed.
    if (settings.stickToCurrent)
        for (std::size_t e = 0; e < model.edges.size(); ++e) {
            if (!model.editable[e]) continue;
            for (int c = 0; c < corners; ++c) {
                int x = model.variable[e][c];
                program.setCost(x, 0.0);
                int deviation = program.addVariable(10.0 * padWeight);
                program.addConstraint({{deviation, 1.0}, {x, -1.0}}, LinearProgram::Sense::GreaterEqual, -model.currentExtra[e][c]);
                program.addConstraint({{deviation, 1.0}, {x, 1.0}}, LinearProgram::Sense::GreaterEqual, model.currentExtra[e][c]);
            }
        }
    std::vector<std::vector<int>> excess(modes, std::vector<int>(corners)), capExcess = excess;
    for (int m = 0; m < modes; ++m)
        for (int c = 0; c < corners; ++c) {
            excess[m][c] = program.addVariable(skewWeight);
            capExcess[m][c] = program.addVariable(capWeight);
        }
    std::vector<std::vector<int>> worst(modes, std::vector<int>(corners));
    for (int m = 0; m < modes; ++m)
        for (int c = 0; c < corners; ++c) worst[m][c] = program.addVariable(worstSkewWeight);
    for (const auto& row : model.skewRows) {
        Linear expression = row.expression;
        expression.terms[excess[row.mode][row.corner]] -= 1.0;
        addAtMost(program, expression, row.bound);
        Linear skew = row.expression;
        skew.terms[worst[row.mode][row.corner]] -= 1.0;
        addAtMost(program, skew, row.window);
    }
    for (const auto& row : model.capRows) {
        Linear expression = row.expression;
        expression.terms[capExcess[row.mode][row.corner]] -= 1.0;
        addAtMost(program, expression, row.bound);
    }

    std::vector<double> values;
    double objective = 0.0;
    if (!program.solve(values, objective)) return result;

    result.balanced.assign(modes, std::vector<std::vector<double>>(corners, std::vector<double>(sinks, 0.0)));
    for (int m = 0; m < modes; ++m)
        for (int c = 0; c < corners; ++c)
            for (int k = 0; k < sinks; ++k)
                if (times.clocked[m][c][k]) result.balanced[m][c][k] = model.arrival[m][c][k].value(values);
    result.tnsUnscheduled.assign(modes, std::vector<double>(corners, 0.0));
    for (const auto& group : model.groups) result.tnsUnscheduled[group.mode][group.corner] += model.tns(group, values);
    for (auto& group : model.groups)
        group.holdAllowance = std::max(0.0, model.holdMargin - group.hold.value(values));
    model.tnsReference = result.tnsUnscheduled;

    // Phase two: schedule by slack inside the allowance that phase one left
    if (settings.schedule && !model.groups.empty()) {
        LinearProgram scheduled = program;
        for (int m = 0; m < modes; ++m)
            for (int c = 0; c < corners; ++c) {
                scheduled.addConstraint({{excess[m][c], 1.0}}, LinearProgram::Sense::LessEqual, values[excess[m][c]] + 1e-3);
                scheduled.addConstraint({{capExcess[m][c], 1.0}}, LinearProgram::Sense::LessEqual, values[capExcess[m][c]] + 1e-3);
                scheduled.setCost(excess[m][c], 0.0);
                scheduled.setCost(capExcess[m][c], 0.0);
            }
        std::vector<std::vector<std::vector<std::pair<int, double>>>> tnsRows(
            modes, std::vector<std::vector<std::pair<int, double>>>(corners));
        for (const auto& group : model.groups) {
            double worst = group.buckets.empty() ? 0.0 : group.buckets.front().first;
            if (worst + group.shift.value(values) < 300.0) {
                int negative = scheduled.addVariable(tnsWeight);
                tnsRows[group.mode][group.corner].push_back({negative, 1.0});
                double cumulative = 0.0, count = 0.0;
                for (const auto& [slack, number] : group.buckets) {
                    cumulative += -slack * number;
                    count += number;
                    // negative >= cumulative - count * shift
                    Linear row = group.shift;
                    row.constant *= count;
                    for (auto& term : row.terms) term.second *= count;
                    row.terms[negative] += 1.0;
                    addAtLeast(scheduled, row, cumulative);
                }
            }
            if (group.hold.value(values) < model.holdMargin + 300.0) {
                int within = scheduled.addVariable(holdWithinWeight, 0.0, group.holdAllowance);
                int beyond = scheduled.addVariable(holdBeyondWeight);
                Linear hold = group.hold;
                hold.terms[within] += 1.0;
                hold.terms[beyond] += 1.0;
                addAtLeast(scheduled, hold, model.holdMargin);
            }
        }
        for (int m = 0; m < modes; ++m)
            for (int c = 0; c < corners; ++c)
                if (!tnsRows[m][c].empty())
                    scheduled.addConstraint(tnsRows[m][c], LinearProgram::Sense::LessEqual, -result.tnsUnscheduled[m][c] + 1e-6);
        std::vector<double> scheduledValues;
        double scheduledObjective = 0.0;
        if (scheduled.solve(scheduledValues, scheduledObjective)) {
            scheduledValues.resize(program.variables());
            values = scheduledValues;
            model.scheduling = true;
        }
    }

    // Options nearest the programme's point, then a search over single-edge changes on the same objective
    std::vector<int> choice(model.edges.size(), 0);
    auto areaOf = [&](const std::vector<int>& picked) {
        std::vector<double> area;
        for (std::size_t e = 0; e < picked.size(); ++e) area.push_back(model.optionArea[e][picked[e]]);
        return area;
    };
    for (std::size_t e = 0; e < model.edges.size(); ++e) {
        const TreeNode& node = trunk.nodes[model.edges[e]];
        if (!model.editable[e]) {
            choice[e] = node.optionIndex;
            continue;
        }
        double bestCost = 1e30;
        for (std::size_t o = 0; o < model.optionExtra[e].size(); ++o) {
            if (!model.allowed[e][o]) continue;
            double cost = 0.0;
            for (int c = 0; c < corners; ++c) cost += std::fabs(model.optionExtra[e][o][c] - values[model.variable[e][c]]);
            if (cost < bestCost) {
                bestCost = cost;
                choice[e] = static_cast<int>(o);
            }
        }
    }
    auto distance = [&](std::size_t e, std::size_t o, const std::vector<double>& target) {
        double cost = 0.0;
        for (int c = 0; c < corners; ++c) cost += std::fabs(model.optionExtra[e][o][c] - target[c]);
        return cost;
    };
    auto targetOf = [&](std::size_t e) {
        std::vector<double> target(corners);
        for (int c = 0; c < corners; ++c) target[c] = values[model.variable[e][c]];
        return target;
    };
    // Candidates of each edge: the options nearest the programme's point
    const std::size_t candidateCount = 160;
    std::vector<std::vector<int>> candidates(model.edges.size());
    for (std::size_t e = 0; e < model.edges.size(); ++e) {
        if (!model.editable[e]) continue;
        std::vector<std::pair<double, int>> ranked;
        std::vector<double> target = targetOf(e);
        for (std::size_t o = 0; o < model.optionExtra[e].size(); ++o)
            if (model.allowed[e][o]) ranked.push_back({distance(e, o, target), static_cast<int>(o)});
        std::size_t keep = std::min(candidateCount, ranked.size());
        std::partial_sort(ranked.begin(), ranked.begin() + static_cast<long>(keep), ranked.end());
        for (std::size_t i = 0; i < keep; ++i) candidates[e].push_back(ranked[i].second);
    }
    // Typical ratio of a cell's delay between each corner and the reference corner
    std::vector<double> typicalRatio(corners, 1.0);
    for (int c = 0; c < corners; ++c) {
        std::vector<double> ratios;
        for (std::size_t e = 0; e < model.edges.size(); ++e)
            for (const auto& extra : model.optionExtra[e])
                if (extra[reference] > 5.0 && extra[c] > 0.0) ratios.push_back(extra[c] / extra[reference]);
        if (!ratios.empty()) {
            std::nth_element(ratios.begin(), ratios.begin() + static_cast<long>(ratios.size() / 2), ratios.end());
            typicalRatio[c] = ratios[ratios.size() / 2];
        }
    }
    // Sibling edges, which can move together to reach offsets finer than one cell
    std::map<int, std::vector<std::size_t>> siblings;
    for (std::size_t e = 0; e < model.edges.size(); ++e)
        if (model.editable[e]) siblings[trunk.nodes[model.edges[e]].parent].push_back(e);

    double current = model.objective(model.valuesOf(choice), areaOf(choice));
    for (int sweep = 0; sweep < 12; ++sweep) {
        bool improved = false;
        for (std::size_t e = 0; e < model.edges.size(); ++e) {
            if (!model.editable[e]) continue;
            int kept = choice[e];
            for (int o : candidates[e]) {
                if (o == kept) continue;
                choice[e] = o;
                double candidate = model.objective(model.valuesOf(choice), areaOf(choice));
                if (candidate < current - 1e-9) {
                    current = candidate;
                    kept = o;
                    improved = true;
                }
            }
            choice[e] = kept;
        }
        for (const auto& [parent, members] : siblings) {
            if (members.size() < 2) continue;
            for (int fromProgramme = 0; fromProgramme < 2; ++fromProgramme)
            for (double shift = 2.0; shift <= 60.0; shift += 2.0) {
                std::vector<int> trial = choice;
                for (std::size_t e : members) {
                    std::vector<double> target(corners);
                    for (int c = 0; c < corners; ++c)
                        target[c] = (fromProgramme ? values[model.variable[e][c]] : model.optionExtra[e][choice[e]][c]) +
                                    shift * typicalRatio[c];
                    double best = 1e30;
                    for (std::size_t o = 0; o < model.optionExtra[e].size(); ++o) {
                        if (!model.allowed[e][o]) continue;
                        double cost = distance(e, o, target);
                        if (cost < best) {
                            best = cost;
                            trial[e] = static_cast<int>(o);
                        }
                    }
                }
                double candidate = model.objective(model.valuesOf(trial), areaOf(trial));
                if (candidate < current - 1e-9) {
                    current = candidate;
                    choice = trial;
                    improved = true;
                    for (std::size_t e : members) candidates[e].push_back(choice[e]);
                }
            }
        }
        if (!improved) break;
    }
    result.solved = true;
    for (std::size_t e = 0; e < model.edges.size(); ++e) {
        result.choice[model.edges[e]] = choice[e];
        std::vector<double> change(corners);
        for (int c = 0; c < corners; ++c) change[c] = values[model.variable[e][c]] - model.currentExtra[e][c];
        result.change[model.edges[e]] = change;
    }
    result.target.assign(modes, std::vector<std::vector<double>>(corners, std::vector<double>(sinks, 0.0)));
    result.excess.assign(modes, std::vector<double>(corners, 0.0));
    result.capExcess = result.excess;
    for (int m = 0; m < modes; ++m)
        for (int c = 0; c < corners; ++c) {
            result.excess[m][c] = values[excess[m][c]];
            result.capExcess[m][c] = values[capExcess[m][c]];
            for (int k = 0; k < sinks; ++k)
                if (times.clocked[m][c][k]) result.target[m][c][k] = model.arrival[m][c][k].value(values);
        }
    return result;
}

}  // namespace kcts
