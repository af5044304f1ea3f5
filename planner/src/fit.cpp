#include "fit.hpp"

#include "linear_program.hpp"

#include <algorithm>
#include <cmath>
#include <set>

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

// expression <= bound, written as a row of the programme
void addAtMost(LinearProgram& program, const Linear& expression, double bound) {
    program.addConstraint(expression.list(), LinearProgram::Sense::LessEqual, bound - expression.constant);
}

void addAtLeast(LinearProgram& program, const Linear& expression, double bound) {
    program.addConstraint(expression.list(), LinearProgram::Sense::GreaterEqual, bound - expression.constant);
}

struct SetupGroup {
    int mode, corner, from, to;
    std::vector<std::pair<double, double>> buckets;  // slack, count
    std::vector<double> setups;
    double holdMinimum;
};

}  // namespace

SinkTimes collectSinkTimes(const Trunk& trunk, const Targets& targets) {
    const Problem& problem = trunk.problem();
    SinkTimes times;
    std::size_t modes = problem.modes.size(), corners = problem.corners.size(), sinks = problem.sinks.size();
    times.arrival.assign(modes, std::vector<std::vector<double>>(corners, std::vector<double>(sinks, 0.0)));
    times.slew = times.arrival;
    times.clocked.assign(modes, std::vector<std::vector<char>>(corners, std::vector<char>(sinks, 0)));
    times.timing.assign(modes, std::vector<ModeCornerTiming>(corners));
    for (std::size_t m = 0; m < modes; ++m)
        for (std::size_t c = 0; c < corners; ++c) {
            times.timing[m][c] = timeNetwork(trunk.context(), trunk.network, problem.modes[m], problem.corners[c]);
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
    return table.sinkWindow(targets.activeEdge(sink, mode), slew)[2];
}

Schedule fitAndSchedule(const Trunk& trunk, const Targets& targets, const SinkTimes& times, const FitSettings& settings) {
    const Problem& problem = trunk.problem();
    const int modes = static_cast<int>(problem.modes.size());
    const int corners = static_cast<int>(problem.corners.size());
    const int sinks = static_cast<int>(problem.sinks.size());
    const double late = problem.settings.derateLate - 1.0;
    const double early = 1.0 - problem.settings.derateEarly;
    Schedule result;

    // Pad variables, one per edge and corner, as extra delay above the edge's fastest option
    std::set<int> editable(settings.editable.begin(), settings.editable.end());
    std::map<int, std::vector<int>> padVariable;
    std::map<int, std::vector<double>> currentExtra;
    LinearProgram program;
    const double padWeight = 0.05;
    int reference = 0;
    for (int c = 0; c < corners; ++c)
        if (problem.corners[c] == trunk.slowCorner) reference = c;
    for (std::size_t n = 0; n < trunk.nodes.size(); ++n) {
        const TreeNode& node = trunk.nodes[n];
        if (node.parent < 0 || node.options.empty()) continue;
        const EdgeOption& minimum = node.options[node.minimumOption];
        const EdgeOption& current = node.options[node.optionIndex];
        std::vector<double> extra(corners), low(corners, 0.0), high(corners, 0.0);
        for (int c = 0; c < corners; ++c) extra[c] = current.delay[c] - minimum.delay[c];
        for (const auto& option : node.options)
            for (int c = 0; c < corners; ++c) {
                low[c] = std::min(low[c], option.delay[c] - minimum.delay[c]);
                high[c] = std::max(high[c], option.delay[c] - minimum.delay[c]);
            }
        bool free = editable.empty() || editable.count(static_cast<int>(n));
        std::vector<int> variables(corners);
        for (int c = 0; c < corners; ++c) {
            if (free) variables[c] = program.addVariable(padWeight, 0.0, std::max(0.0, high[c]));
            else variables[c] = program.addVariable(0.0, extra[c], extra[c]);
        }
        // Achievable ratio of extra delay between corners
        if (free)
            for (int c = 0; c < corners; ++c) {
                if (c == reference) continue;
                double ratioLow = 1e9, ratioHigh = 0.0;
                for (const auto& option : node.options) {
                    double base = option.delay[reference] - minimum.delay[reference];
                    double other = option.delay[c] - minimum.delay[c];
                    if (base < 2.0 || other <= 0.0) continue;
                    ratioLow = std::min(ratioLow, other / base);
                    ratioHigh = std::max(ratioHigh, other / base);
                }
                if (ratioHigh <= 0.0) {
                    program.addConstraint({{variables[c], 1.0}}, LinearProgram::Sense::LessEqual, 0.0);
                    program.addConstraint({{variables[reference], 1.0}}, LinearProgram::Sense::LessEqual, 0.0);
                    continue;
                }
                program.addConstraint({{variables[c], 1.0}, {variables[reference], -ratioLow}},
                                      LinearProgram::Sense::GreaterEqual, 0.0);
                program.addConstraint({{variables[c], 1.0}, {variables[reference], -ratioHigh}},
                                      LinearProgram::Sense::LessEqual, 0.0);
            }
        padVariable[static_cast<int>(n)] = variables;
        currentExtra[static_cast<int>(n)] = extra;
    }

    // Arrivals as linear expressions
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
            auto found = padVariable.find(edge);
            if (found == padVariable.end()) continue;
            expression.terms[found->second[c]] += 1.0;
            expression.constant -= currentExtra[edge][c];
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
            auto found = padVariable.find(edge);
            if (found == padVariable.end()) continue;
            expression.terms[found->second[c]] -= 1.0;
            expression.constant += currentExtra[edge][c];
        }
        return expression;
    };

    // Skew and insertion rows, with one excess variable per mode and corner
    std::vector<std::vector<int>> excess(modes, std::vector<int>(corners)), capExcess = excess;
    const double skewWeight = 1.0e4, capWeight = 1.0e5;
    std::vector<std::vector<std::vector<SinkPairBounds>>> allBounds(modes, std::vector<std::vector<SinkPairBounds>>(corners));
    for (int m = 0; m < modes; ++m)
        for (int c = 0; c < corners; ++c) {
            excess[m][c] = program.addVariable(skewWeight);
            capExcess[m][c] = program.addVariable(capWeight);
            double target = problem.settings.skewTargetPs.at(problem.modes[m].name).at(problem.corners[c]);
            double cap = problem.settings.insertionCapPs.at(problem.modes[m].name).at(problem.corners[c]);
            allBounds[m][c] = targets.bounds(m, c, times.slew[m][c]);
            for (const auto& bound : allBounds[m][c]) {
                if (!times.clocked[m][c][bound.fromSink] || !times.clocked[m][c][bound.toSink]) continue;
                Linear difference = arrival(m, c, bound.toSink);
                difference.add(arrival(m, c, bound.fromSink), -1.0);
                difference.terms[excess[m][c]] -= 1.0;
                addAtMost(program, difference, target - settings.marginPs + bound.upper);
                Linear reverse = arrival(m, c, bound.fromSink);
                reverse.add(arrival(m, c, bound.toSink), -1.0);
                reverse.terms[excess[m][c]] -= 1.0;
                addAtMost(program, reverse, target - settings.marginPs + bound.lower);
            }
            for (int k = 0; k < sinks; ++k) {
                if (!times.clocked[m][c][k]) continue;
                Linear insertion = arrival(m, c, k);
                insertion.constant += internalLatency(problem, targets, k, m, c, times.slew[m][c][k]);
                insertion.terms[capExcess[m][c]] -= 1.0;
                addAtMost(program, insertion, cap);
            }
        }

    std::vector<double> values;
    double objective = 0.0;
    if (!program.solve(values, objective)) return result;

    // Setup groups for the schedule
    std::vector<SetupGroup> groups;
    for (int m = 0; m < modes; ++m)
        for (int c = 0; c < corners; ++c)
            for (const auto& bound : allBounds[m][c]) {
                if (!times.clocked[m][c][bound.fromSink] || !times.clocked[m][c][bound.toSink]) continue;
                SetupGroup group{m, c, bound.fromSink, bound.toSink, {}, bound.setups, bound.holdMinimum};
                std::vector<double> sorted = bound.setups;
                std::sort(sorted.begin(), sorted.end());
                const std::size_t maximumBuckets = 16;
                std::size_t perBucket = (sorted.size() + maximumBuckets - 1) / maximumBuckets;
                for (std::size_t i = 0; i < sorted.size(); i += perBucket) {
                    std::size_t end = std::min(sorted.size(), i + perBucket);
                    double sum = 0.0;
                    for (std::size_t j = i; j < end; ++j) sum += sorted[j];
                    group.buckets.push_back({sum / double(end - i), double(end - i)});
                }
                groups.push_back(group);
            }
    auto setupShift = [&](const SetupGroup& group) {
        Linear shift = arrival(group.mode, group.corner, group.to);
        shift.add(arrival(group.mode, group.corner, group.from), -1.0);
        shift.add(unshared(group.mode, group.corner, group.from, group.to), -late);
        shift.add(unshared(group.mode, group.corner, group.to, group.from), -early);
        return shift;
    };
    auto holdSlack = [&](const SetupGroup& group) {
        Linear slack;
        slack.constant = group.holdMinimum;
        slack.add(arrival(group.mode, group.corner, group.to), -1.0);
        slack.add(arrival(group.mode, group.corner, group.from), 1.0);
        slack.add(unshared(group.mode, group.corner, group.to, group.from), -late);
        slack.add(unshared(group.mode, group.corner, group.from, group.to), -early);
        return slack;
    };
    auto totalNegative = [&](const SetupGroup& group, const std::vector<double>& solution) {
        double shift = setupShift(group).value(solution);
        double total = 0.0;
        for (double setup : group.setups) total += std::min(0.0, setup + shift);
        return total;
    };

    result.tnsUnscheduled.assign(modes, std::vector<double>(corners, 0.0));
    for (const auto& group : groups) result.tnsUnscheduled[group.mode][group.corner] += totalNegative(group, values);
    result.balanced.assign(modes, std::vector<std::vector<double>>(corners, std::vector<double>(sinks, 0.0)));
    for (int m = 0; m < modes; ++m)
        for (int c = 0; c < corners; ++c)
            for (int k = 0; k < sinks; ++k)
                if (times.clocked[m][c][k]) result.balanced[m][c][k] = arrival(m, c, k).value(values);
    std::vector<double> holdReference;
    for (const auto& group : groups) holdReference.push_back(holdSlack(group).value(values));

    // Schedule by slack within the allowance that the fit left
    if (settings.schedule && !groups.empty()) {
        LinearProgram scheduled = program;
        for (int m = 0; m < modes; ++m)
            for (int c = 0; c < corners; ++c) {
                scheduled.addConstraint({{excess[m][c], 1.0}}, LinearProgram::Sense::LessEqual, values[excess[m][c]] + 1e-3);
                scheduled.addConstraint({{capExcess[m][c], 1.0}}, LinearProgram::Sense::LessEqual, values[capExcess[m][c]] + 1e-3);
                scheduled.setCost(excess[m][c], 0.0);
                scheduled.setCost(capExcess[m][c], 0.0);
            }
        std::vector<std::vector<std::vector<std::pair<int, double>>>> tnsRows(modes, std::vector<std::vector<std::pair<int, double>>>(corners));
        const double holdMargin = problem.settings.holdMarginPs;
        for (std::size_t g = 0; g < groups.size(); ++g) {
            const SetupGroup& group = groups[g];
            Linear shift = setupShift(group);
            double worst = group.buckets.empty() ? 0.0 : group.buckets.front().first;
            if (worst + shift.value(values) < 300.0) {
                int negative = scheduled.addVariable(1.0);
                tnsRows[group.mode][group.corner].push_back({negative, 1.0});
                double cumulative = 0.0, count = 0.0;
                for (const auto& [slack, number] : group.buckets) {
                    cumulative += -slack * number;
                    count += number;
                    // negative >= cumulative - count * shift
                    Linear row = shift;
                    row.constant *= count;
                    for (auto& term : row.terms) term.second *= count;
                    row.terms[negative] += 1.0;
                    addAtLeast(scheduled, row, cumulative);
                }
            }
            Linear hold = holdSlack(group);
            if (hold.value(values) < holdMargin + 300.0) {
                double allowed = std::max(0.0, holdMargin - holdReference[g]);
                int within = scheduled.addVariable(2.0, 0.0, allowed);
                int beyond = scheduled.addVariable(100.0);
                hold.terms[within] += 1.0;
                hold.terms[beyond] += 1.0;
                addAtLeast(scheduled, hold, holdMargin);
            }
        }
        for (int m = 0; m < modes; ++m)
            for (int c = 0; c < corners; ++c)
                if (!tnsRows[m][c].empty())
                    scheduled.addConstraint(tnsRows[m][c], LinearProgram::Sense::LessEqual,
                                            -result.tnsUnscheduled[m][c] + 1e-6);
        std::vector<double> scheduledValues;
        double scheduledObjective = 0.0;
        if (scheduled.solve(scheduledValues, scheduledObjective)) {
            scheduledValues.resize(program.variables());
            values = scheduledValues;
        }
    }

    result.solved = true;
    result.tnsScheduled.assign(modes, std::vector<double>(corners, 0.0));
    for (const auto& group : groups) result.tnsScheduled[group.mode][group.corner] += totalNegative(group, values);
    for (std::size_t g = 0; g < groups.size(); ++g) {
        double slack = holdSlack(groups[g]).value(values);
        if (slack < problem.settings.holdMarginPs - 1e-6)
            result.holdNotes.push_back(HoldNote{groups[g].mode, groups[g].corner, groups[g].from, groups[g].to, slack,
                                                holdReference[g]});
    }
    for (const auto& [edge, variables] : padVariable) {
        std::vector<double> extra(corners);
        for (int c = 0; c < corners; ++c) extra[c] = values[variables[c]];
        result.extra[edge] = extra;
    }
    result.target.assign(modes, std::vector<std::vector<double>>(corners, std::vector<double>(sinks, 0.0)));
    result.excess.assign(modes, std::vector<double>(corners, 0.0));
    result.capExcess = result.excess;
    for (int m = 0; m < modes; ++m)
        for (int c = 0; c < corners; ++c) {
            result.excess[m][c] = values[excess[m][c]];
            result.capExcess[m][c] = values[capExcess[m][c]];
            for (int k = 0; k < sinks; ++k)
                if (times.clocked[m][c][k]) result.target[m][c][k] = arrival(m, c, k).value(values);
        }
    return result;
}

}  // namespace kcts
