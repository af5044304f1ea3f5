#include "fit.hpp"

#include "linear_program.hpp"

#include <algorithm>
#include <atomic>
#include <cmath>
#include <functional>
#include <set>
#include <thread>

namespace kcts {

namespace {

// Convex hull counter-clockwise, cut down to at most a number of vertices by dropping the vertex that spans the
// smallest triangle with its neighbours.
std::vector<std::pair<double, double>> convexHull(std::vector<std::pair<double, double>> points, std::size_t most) {
    std::sort(points.begin(), points.end());
    points.erase(std::unique(points.begin(), points.end()), points.end());
    if (points.size() < 3) return points;
    auto cross = [](const std::pair<double, double>& o, const std::pair<double, double>& a, const std::pair<double, double>& b) {
        return (a.first - o.first) * (b.second - o.second) - (a.second - o.second) * (b.first - o.first);
    };
    std::vector<std::pair<double, double>> hull(2 * points.size());
    std::size_t k = 0;
    for (std::size_t i = 0; i < points.size(); ++i) {
        while (k >= 2 && cross(hull[k - 2], hull[k - 1], points[i]) <= 1e-9) --k;
        hull[k++] = points[i];
    }
    for (std::size_t i = points.size() - 1, lower = k + 1; i-- > 0;) {
        while (k >= lower && cross(hull[k - 2], hull[k - 1], points[i]) <= 1e-9) --k;
        hull[k++] = points[i];
    }
    hull.resize(k - 1);
    while (hull.size() > std::max<std::size_t>(most, 3)) {
        std::size_t smallest = 0;
        double least = 1e300;
        for (std::size_t i = 0; i < hull.size(); ++i) {
            double area = std::fabs(cross(hull[(i + hull.size() - 1) % hull.size()], hull[i], hull[(i + 1) % hull.size()]));
            if (area < least) {
                least = area;
                smallest = i;
            }
        }
        hull.erase(hull.begin() + static_cast<long>(smallest));
    }
    return hull;
}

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
// Insertion above the programme's costs the rounding, so it does not buy a little skew with much delay.
constexpr double insertionWeight = 5.0;
constexpr double tnsWeight = 1.0;
constexpr double holdWithinWeight = 2.0;
constexpr double holdBeyondWeight = 100.0;
// TNS below the unscheduled fit's costs far less than skew above target, because TNS sums many endpoints.
constexpr double worseTnsWeight = 20.0;
// Every row above its bound counts as well as the worst, so moving one sink into its window shows as a gain.
constexpr double rowExcessWeight = 1.0e3;
constexpr double modeWeight = 1.0;
// Skew below the target still counts a little, so spare padding goes to a smaller worst skew.
constexpr double worstSkewWeight = 0.5;

// Rows of the fit in the pad variables only: one variable per edge and corner, the extra delay above the edge's
// fastest option.
struct FitModel {
    int modes = 0, corners = 0, sinks = 0;
    std::vector<int> edges;
    std::vector<std::vector<int>> variable;           // [edge slot][corner]
    std::vector<CornerValues> currentExtra;    // [edge slot][corner]
    std::vector<std::vector<CornerValues>> optionExtra;  // [edge slot][option][corner]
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
    struct Track {
        Linear arrival;
        double target = 0.0;
        Flat flat;
    };
    std::vector<Track> tracks;
    double trackWeight = 0.0;
    double holdMargin = 0.0;
    double stayWeight = 0.0;
    std::vector<std::vector<double>> insertionReference;  // [mode][corner], at the programme's point

    std::vector<std::vector<double>> tnsReference;  // [mode][corner], schedule may not fall below it
    bool scheduling = false;

    int padVariables = 0;

    // A launch's output slew moves the delay of the cells it drives. Each coupling carries that change into the
    // arrivals below one edge, for the option of the edge whose launch drives it. The programme holds it at zero.
    struct Coupling {
        std::size_t slot = 0, driver = 0;
        std::vector<int> variable;
        std::vector<double> sensitivity;
    };
    std::vector<Coupling> couplings;
    // The first cells of the edges that a launch drives load its net, so a change of their masters moves the
    // launch's delay for everything below it and its slew for each of them.
    struct Loading {
        std::size_t driver = 0;
        std::vector<std::size_t> loads;
        std::vector<int> variable;
        std::vector<double> delaySensitivity, slewSensitivity;
    };
    std::vector<Loading> loadings;
    std::vector<std::vector<CornerValues>> optionSlew;  // [edge slot][option][corner]
    std::vector<std::vector<CornerValues>> optionInput; // [edge slot][option][corner]
    std::vector<int> currentOption;

    double loadChange(const Loading& loading, const std::vector<int>& choice, int c) const {
        double change = 0.0;
        for (std::size_t load : loading.loads) {
            int option = choice[load], held = currentOption[load];
            if (option < 0 || held < 0 || optionInput[load][option].empty() || optionInput[load][held].empty()) continue;
            change += optionInput[load][option][c] - optionInput[load][held][c];
        }
        return change;
    }

    void fillCouplings(std::vector<double>& values, const std::vector<int>& choice) const {
        std::map<std::size_t, std::vector<double>> slewChange;
        for (const auto& loading : loadings)
            for (int c = 0; c < corners; ++c) {
                double change = loadChange(loading, choice, c);
                values[loading.variable[c]] = loading.delaySensitivity[c] * change;
                slewChange[loading.driver].resize(corners, 0.0);
                slewChange[loading.driver][c] = loading.slewSensitivity[c] * change;
            }
        for (const auto& coupling : couplings) {
            int option = choice[coupling.driver], held = currentOption[coupling.driver];
            const auto& slew = optionSlew[coupling.driver];
            auto byLoad = slewChange.find(coupling.driver);
            for (int c = 0; c < corners; ++c) {
                double change = byLoad != slewChange.end() ? byLoad->second[c] : 0.0;
                if (option >= 0 && held >= 0 && !slew[option].empty() && !slew[held].empty()) change += slew[option][c] - slew[held][c];
                values[coupling.variable[c]] = coupling.sensitivity[c] * change;
            }
        }
    }

    std::vector<double> valuesOf(const std::vector<int>& choice) const {
        std::vector<double> values(variables, 0.0);
        for (std::size_t e = 0; e < edges.size(); ++e)
            for (int c = 0; c < corners; ++c) values[variable[e][c]] = optionExtra[e][choice[e]][c];
        fillCouplings(values, choice);
        return values;
    }

    void flatten() {
        flatModeRows.clear();
        for (const auto& row : modeRows) flatModeRows.push_back(Flat(row));
        for (auto& row : skewRows) row.flat = Flat(row.expression);
        for (auto& track : tracks) track.flat = Flat(track.arrival);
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
        double total = 0.0;
        for (const auto& row : skewRows) {
            double value = row.flat.value(values);
            excess[row.mode][row.corner] = std::max(excess[row.mode][row.corner], value - row.bound);
            worst[row.mode][row.corner] = std::max(worst[row.mode][row.corner], value - row.window);
            total += rowExcessWeight * std::max(0.0, value - row.bound);
        }
        std::vector<std::vector<double>> insertion(modes, std::vector<double>(corners, 0.0));
        for (const auto& row : capRows) {
            double value = row.flat.value(values);
            capExcess[row.mode][row.corner] = std::max(capExcess[row.mode][row.corner], value - row.bound);
            insertion[row.mode][row.corner] = std::max(insertion[row.mode][row.corner], value);
            total += rowExcessWeight * std::max(0.0, value - row.bound);
        }
        if (!insertionReference.empty())
            for (int m = 0; m < modes; ++m)
                for (int c = 0; c < corners; ++c) total += insertionWeight * std::max(0.0, insertion[m][c] - insertionReference[m][c]);
        for (int m = 0; m < modes; ++m)
            for (int c = 0; c < corners; ++c)
                total += skewWeight * excess[m][c] + capWeight * capExcess[m][c] + worstSkewWeight * worst[m][c];
        for (int v = 0; v < padVariables; ++v) total += padWeight * values[v];
        if (stayWeight > 0.0)
            for (std::size_t e = 0; e < edges.size(); ++e)
                for (int c = 0; c < corners; ++c) total += stayWeight * std::fabs(values[variable[e][c]] - currentExtra[e][c]);
        for (double a : area) total += 0.01 * a;
        for (const auto& row : flatModeRows) total += modeWeight * std::fabs(row.value(values));
        for (const auto& track : tracks) total += trackWeight * std::fabs(track.flat.value(values) - track.target);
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
        std::vector<CornerValues> extras;
        std::vector<double> areas;
        std::vector<char> allowed;
        extras.reserve(node.options.size());
        areas.reserve(node.options.size());
        allowed.reserve(node.options.size());
        bool hasCell = node.option.launch >= 0 || !node.option.pads.empty();
        for (const auto& option : node.options) {
            CornerValues extra(corners);
            for (int c = 0; c < corners; ++c) extra[c] = option.delay[c] - minimum.delay[c];
            extras.push_back(extra);
            areas.push_back(option.area);
            bool optionHasCell = option.launch >= 0 || !option.pads.empty();
            bool launchKept = !settings.keepDrivingLaunch || node.option.launch < 0 || option.launch == node.option.launch ||
                              (node.sink >= 0 && node.repeaterNodes.empty());
            bool near = true;
            for (int c = 0; c < corners; ++c)
                near = near && std::fabs(option.delay[c] - node.option.delay[c]) <= settings.trustRadiusPs;
            allowed.push_back((!settings.keepLaunchStatus || optionHasCell == hasCell) && launchKept && near);
        }
        model.allowed.push_back(allowed);
        std::vector<CornerValues> slews, inputs;
        slews.reserve(node.options.size());
        inputs.reserve(node.options.size());
        for (const auto& option : node.options) {
            slews.push_back(option.outputSlew);
            inputs.push_back(option.inputCapacitance);
        }
        model.optionSlew.push_back(std::move(slews));
        model.optionInput.push_back(std::move(inputs));
        model.currentOption.push_back(node.optionIndex);
        model.optionExtra.push_back(extras);
        model.optionArea.push_back(areas);
        model.currentExtra.push_back(extras[node.optionIndex]);
        model.editable.push_back(editable.empty() || editable.count(static_cast<int>(n)) > 0);
        std::vector<int> variables(corners);
        for (int c = 0; c < corners; ++c) variables[c] = model.variables++;
        model.variable.push_back(variables);
    }
    model.padVariables = model.variables;
    std::map<int, std::size_t> couplingOf;
    for (std::size_t e = 0; e < model.edges.size(); ++e) {
        const TreeNode& node = trunk.nodes[model.edges[e]];
        if (node.slewSensitivity.empty()) continue;
        // The driving launch is on the nearest edge above that has one, unless repeaters stand between.
        int above = node.parent;
        while (above >= 0 && slotOf.count(above) && trunk.nodes[above].option.launch < 0 && trunk.nodes[above].option.pads.empty())
            above = trunk.nodes[above].parent;
        if (above < 0 || !slotOf.count(above) || trunk.nodes[above].option.launch < 0 || !trunk.nodes[above].repeaterNodes.empty())
            continue;
        FitModel::Coupling coupling;
        coupling.slot = e;
        coupling.driver = slotOf[above];
        coupling.sensitivity = node.slewSensitivity;
        for (int c = 0; c < corners; ++c) coupling.variable.push_back(model.variables++);
        couplingOf[model.edges[e]] = model.couplings.size();
        model.couplings.push_back(coupling);
    }
    std::map<int, std::size_t> loadingOf;
    for (const auto& coupling : model.couplings) {
        int driver = model.edges[coupling.driver];
        const TreeNode& node = trunk.nodes[driver];
        if (node.loadDelaySensitivity.empty()) continue;
        auto found = loadingOf.find(driver);
        if (found == loadingOf.end()) {
            FitModel::Loading loading;
            loading.driver = coupling.driver;
            loading.delaySensitivity = node.loadDelaySensitivity;
            loading.slewSensitivity = node.loadSlewSensitivity;
            for (int c = 0; c < corners; ++c) loading.variable.push_back(model.variables++);
            found = loadingOf.emplace(driver, model.loadings.size()).first;
            model.loadings.push_back(loading);
        }
        model.loadings[found->second].loads.push_back(coupling.slot);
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
            auto coupled = couplingOf.find(edge);
            if (coupled != couplingOf.end()) expression.terms[model.couplings[coupled->second].variable[c]] += 1.0;
            auto loaded = loadingOf.find(edge);
            if (loaded != loadingOf.end()) expression.terms[model.loadings[loaded->second].variable[c]] += 1.0;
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
            auto coupled = couplingOf.find(edge);
            if (coupled != couplingOf.end()) expression.terms[model.couplings[coupled->second].variable[c]] -= 1.0;
            auto loaded = loadingOf.find(edge);
            if (loaded != loadingOf.end()) expression.terms[model.loadings[loaded->second].variable[c]] -= 1.0;
        }
        return expression;
    };

    model.arrival.assign(modes, std::vector<std::vector<Linear>>(corners, std::vector<Linear>(sinks)));
    for (int m = 0; m < modes; ++m)
        for (int c = 0; c < corners; ++c) {
            double target = problem.settings.skewTargetPs.at(problem.modes[m].name).at(problem.corners[c]);
            double cap = problem.settings.insertionCapPs.at(problem.modes[m].name).at(problem.corners[c]);
            double margin = settings.skewMarginPs.empty() ? settings.marginPs : settings.skewMarginPs[m][c];
            for (int k = 0; k < sinks; ++k)
                if (times.clocked[m][c][k]) model.arrival[m][c][k] = arrival(m, c, k);
            for (const auto& bound : targets.bounds(m, c, times.slew[m][c])) {
                if (!times.clocked[m][c][bound.fromSink] || !times.clocked[m][c][bound.toSink]) continue;
                Linear difference = model.arrival[m][c][bound.toSink];
                difference.add(model.arrival[m][c][bound.fromSink], -1.0);
                model.skewRows.push_back({m, c, difference, target - margin + bound.upper, {}, bound.upper});
                Linear reverse = model.arrival[m][c][bound.fromSink];
                reverse.add(model.arrival[m][c][bound.toSink], -1.0);
                model.skewRows.push_back({m, c, reverse, target - margin + bound.lower, {}, bound.lower});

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

    if (!settings.trackArrival.empty()) {
        model.trackWeight = settings.trackWeight;
        for (int m = 0; m < modes; ++m)
            for (int c = 0; c < corners; ++c)
                for (int k = 0; k < sinks; ++k)
                    if (times.clocked[m][c][k]) model.tracks.push_back({model.arrival[m][c][k], settings.trackArrival[m][c][k], {}});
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
            if (model.editable[e]) program.addVariable(padWeight, std::min(low[c], high[c]), high[c]);
            else program.addVariable(0.0, model.currentExtra[e][c], model.currentExtra[e][c]);
        }
    }
    for (int v = model.padVariables; v < model.variables; ++v) program.addVariable(0.0, 0.0, 0.0);
    int reference = 0;
    for (int c = 0; c < corners; ++c)
        if (problem.corners[c] == trunk.slowCorner) reference = c;
    for (std::size_t e = 0; e < model.edges.size(); ++e) {
        if (!model.editable[e]) continue;
        // The pair of extra delays at the reference corner and another corner stays inside the convex hull of the
        // options' pairs. A cone of ratios would let the programme ask for corner splits that no option gives.
        for (int c = 0; c < corners; ++c) {
            if (c == reference) continue;
            std::vector<std::pair<double, double>> points;
            for (std::size_t o = 0; o < model.optionExtra[e].size(); ++o)
                if (model.allowed[e][o]) points.push_back({model.optionExtra[e][o][reference], model.optionExtra[e][o][c]});
            std::vector<std::pair<double, double>> hull = convexHull(points, 16);
            int base = model.variable[e][reference], other = model.variable[e][c];
            if (hull.size() == 1) {
                program.addConstraint({{base, 1.0}}, LinearProgram::Sense::Equal, hull[0].first);
                program.addConstraint({{other, 1.0}}, LinearProgram::Sense::Equal, hull[0].second);
                continue;
            }
            for (std::size_t i = 0; i < hull.size(); ++i) {
                const auto& from = hull[i];
                const auto& to = hull[(i + 1) % hull.size()];
                double dx = to.first - from.first, dy = to.second - from.second;
                program.addConstraint({{other, dx}, {base, -dy}},
                                      hull.size() == 2 ? LinearProgram::Sense::Equal : LinearProgram::Sense::GreaterEqual,
                                      dx * from.second - dy * from.first);
                if (hull.size() == 2) break;
            }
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

    // Later rounds pay a little for every ps that an edge moves from its padding in place. The programme has many
    // equal answers, and without this the rounds jump between them, each jump bringing its own model error.
    if (settings.stayWeight > 0.0) {
        model.stayWeight = settings.stayWeight;
        for (std::size_t e = 0; e < model.edges.size(); ++e) {
            if (!model.editable[e]) continue;
            for (int c = 0; c < corners; ++c) {
                int x = model.variable[e][c];
                int deviation = program.addVariable(settings.stayWeight);
                program.addConstraint({{deviation, 1.0}, {x, -1.0}}, LinearProgram::Sense::GreaterEqual, -model.currentExtra[e][c]);
                program.addConstraint({{deviation, 1.0}, {x, 1.0}}, LinearProgram::Sense::GreaterEqual, model.currentExtra[e][c]);
            }
        }
    }

    // Arrivals held to targets, as after a netlist drop
    for (const auto& track : model.tracks) {
        int deviation = program.addVariable(model.trackWeight);
        Linear above = track.arrival, below = track.arrival;
        above.terms[deviation] -= 1.0;
        addAtMost(program, above, track.target);
        below.terms[deviation] += 1.0;
        addAtLeast(program, below, track.target);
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
    model.insertionReference.assign(modes, std::vector<double>(corners, 0.0));
    for (const auto& row : model.capRows)
        model.insertionReference[row.mode][row.corner] =
            std::max(model.insertionReference[row.mode][row.corner], row.flat.value(values));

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
    auto distance = [&](std::size_t e, std::size_t o, const std::vector<double>& target) {
        double cost = 0.0;
        for (int c = 0; c < corners; ++c) cost += std::fabs(model.optionExtra[e][o][c] - target[c]);
        return cost;
    };
    // Allowed options of each edge sorted by their first corner's delay. The distance is at least the gap in that
    // corner, so the search walks out from the target and stops once the gap passes the best distance.
    std::vector<std::vector<std::pair<double, int>>> byFirstCorner(model.edges.size());
    for (std::size_t e = 0; e < model.edges.size(); ++e) {
        for (std::size_t o = 0; o < model.optionExtra[e].size(); ++o)
            if (model.allowed[e][o]) byFirstCorner[e].push_back({model.optionExtra[e][o][0], static_cast<int>(o)});
        std::sort(byFirstCorner[e].begin(), byFirstCorner[e].end());
    }
    auto nearest = [&](std::size_t e, const std::vector<double>& target) {
        int best = -1;
        double bestCost = 1e30;
        const auto& sorted = byFirstCorner[e];
        auto consider = [&](int o) {
            double cost = distance(e, static_cast<std::size_t>(o), target);
            // Equal distances go to the lower option index, as in a plain scan.
            if (cost < bestCost || (cost == bestCost && o < best)) {
                bestCost = cost;
                best = o;
            }
        };
        std::size_t middle = std::lower_bound(sorted.begin(), sorted.end(), std::make_pair(target[0], -1)) - sorted.begin();
        for (std::size_t i = middle; i < sorted.size() && std::fabs(sorted[i].first - target[0]) <= bestCost; ++i)
            consider(sorted[i].second);
        for (std::size_t i = middle; i > 0 && std::fabs(sorted[i - 1].first - target[0]) <= bestCost; --i)
            consider(sorted[i - 1].second);
        return best;
    };
    auto areaOf = [&](const std::vector<int>& picked) {
        std::vector<double> area;
        for (std::size_t e = 0; e < picked.size(); ++e)
            if (picked[e] >= 0) area.push_back(model.optionArea[e][picked[e]]);
        return area;
    };
    auto cellOf = [](const std::string& pin) {
        std::size_t slash = pin.rfind('/');
        return slash == std::string::npos ? std::string() : pin.substr(0, slash);
    };

    // Edges not yet rounded take what the programme wants below the root less what their ancestors' options
    // give, so a rounding error above is made up below. A tree driven by a clock cell starts from the error left
    // at the leaves that feed that cell.
    std::vector<std::vector<double>> roundingTarget(model.edges.size());
    auto evaluate = [&](const std::vector<int>& picked, bool keepTargets) {
        std::vector<double> point(model.variables, 0.0);
        std::map<std::string, std::vector<std::vector<double>>> leafError;
        std::function<void(int, const std::vector<double>&, const std::vector<double>&)> walk =
            [&](int n, const std::vector<double>& wantedAbove, const std::vector<double>& givenAbove) {
                const TreeNode& node = trunk.nodes[n];
                std::vector<double> wanted = wantedAbove, given = givenAbove;
                auto found = slotOf.find(n);
                if (found != slotOf.end()) {
                    std::size_t e = found->second;
                    if (keepTargets) roundingTarget[e].assign(corners, 0.0);
                    for (int c = 0; c < corners; ++c) {
                        double want = values[model.variable[e][c]];
                        double target = wantedAbove[c] + want - givenAbove[c];
                        if (keepTargets) roundingTarget[e][c] = target;
                        double value = picked[e] >= 0 ? model.optionExtra[e][picked[e]][c] : target;
                        point[model.variable[e][c]] = value;
                        wanted[c] += want;
                        given[c] += value;
                    }
                }
                if (!node.cellPin.empty()) {
                    std::vector<double> error(corners);
                    for (int c = 0; c < corners; ++c) error[c] = given[c] - wanted[c];
                    leafError[cellOf(node.cellPin)].push_back(error);
                }
                for (int child : node.children) walk(child, wanted, given);
            };
        for (const auto& tree : trunk.trees) {
            std::vector<double> carried(corners, 0.0);
            std::string driver = cellOf(tree.driverPin);
            std::vector<std::vector<double>> errors;
            if (const ClockCell* cell = problem.clockCell(driver)) {
                std::set<std::string> feeding{driver};
                for (const auto& pin : cell->pins)
                    if (pin.direction == "input" && !pin.net.empty())
                        for (const auto& other : problem.clockCells)
                            for (const auto& otherPin : other.pins)
                                if (otherPin.direction == "output" && otherPin.net == pin.net) feeding.insert(other.name);
                for (const auto& name : feeding)
                    for (const auto& error : leafError[name]) errors.push_back(error);
            }
            for (const auto& error : errors)
                for (int c = 0; c < corners; ++c) carried[c] += error[c] / double(errors.size());
            for (int child : trunk.nodes[tree.root].children) walk(child, std::vector<double>(corners, 0.0), carried);
        }
        model.fillCouplings(point, picked);
        return point;
    };

    // Rounding from the root down. Each edge tries options spread around its target, rounds the edges below it
    // to their nearest options for each, and keeps the one the objective likes best, so an edge above a leaf with
    // few small options can take a value that leaves the leaf an option near its target.
    std::vector<int> choice(model.edges.size(), -1);
    for (std::size_t e = 0; e < model.edges.size(); ++e)
        if (!model.editable[e]) choice[e] = trunk.nodes[model.edges[e]].optionIndex;
    std::function<void(int, std::vector<int>&)> roundBelow = [&](int n, std::vector<int>& picked) {
        for (int child : trunk.nodes[n].children) {
            auto found = slotOf.find(child);
            if (found != slotOf.end() && picked[found->second] < 0) {
                evaluate(picked, true);
                picked[found->second] = nearest(found->second, roundingTarget[found->second]);
            }
            roundBelow(child, picked);
        }
    };
    std::function<void(int)> roundFrom = [&](int n) {
        auto found = slotOf.find(n);
        if (found != slotOf.end() && choice[found->second] < 0) {
            std::size_t e = found->second;
            evaluate(choice, true);
            std::vector<double> target = roundingTarget[e];
            std::set<int> tried;
            for (double shift = -40.0; shift <= 40.0; shift += 2.0) {
                std::vector<double> shifted = target;
                for (int c = 0; c < corners; ++c) shifted[c] += shift * typicalRatio[c];
                int option = nearest(e, shifted);
                if (option >= 0) tried.insert(option);
            }
            int best = nearest(e, target);
            double bestObjective = 1e300;
            for (int option : tried) {
                std::vector<int> picked = choice;
                picked[e] = option;
                roundBelow(n, picked);
                double value = model.objective(evaluate(picked, false), areaOf(picked));
                if (value < bestObjective - 1e-9) {
                    bestObjective = value;
                    best = option;
                }
            }
            choice[e] = best;
        }
        for (int child : trunk.nodes[n].children) roundFrom(child);
    };
    for (const auto& tree : trunk.trees)
        for (int child : trunk.nodes[tree.root].children) roundFrom(child);
    for (std::size_t e = 0; e < model.edges.size(); ++e)
        if (choice[e] < 0) choice[e] = trunk.nodes[model.edges[e]].optionIndex;
    evaluate(choice, true);

    auto targetOf = [&](std::size_t e) { return roundingTarget[e]; };
    // Candidates of each edge: the options nearest its rounding target, more of them on a leaf edge, which alone
    // sets its sink's place inside the window
    std::vector<std::vector<int>> candidates(model.edges.size());
    for (std::size_t e = 0; e < model.edges.size(); ++e) {
        if (!model.editable[e]) continue;
        std::vector<std::pair<double, int>> ranked;
        std::vector<double> target = targetOf(e);
        for (std::size_t o = 0; o < model.optionExtra[e].size(); ++o)
            if (model.allowed[e][o]) ranked.push_back({distance(e, o, target), static_cast<int>(o)});
        std::size_t keep = std::min<std::size_t>(trunk.nodes[model.edges[e]].isLeaf() ? 600 : 160, ranked.size());
        std::partial_sort(ranked.begin(), ranked.begin() + static_cast<long>(keep), ranked.end());
        for (std::size_t i = 0; i < keep; ++i) candidates[e].push_back(ranked[i].second);
    }
    std::map<int, std::vector<std::size_t>> siblings;
    for (std::size_t e = 0; e < model.edges.size(); ++e)
        if (model.editable[e]) siblings[trunk.nodes[model.edges[e]].parent].push_back(e);

    // Single-edge and family moves from a start, kept while the objective falls
    auto search = [&](std::vector<int>& picked) {
        double current = model.objective(model.valuesOf(picked), areaOf(picked));
        for (int sweep = 0; sweep < 12; ++sweep) {
            bool improved = false;
            for (std::size_t e = 0; e < model.edges.size(); ++e) {
                if (!model.editable[e]) continue;
                int kept = picked[e];
                for (int o : candidates[e]) {
                    if (o == kept) continue;
                    picked[e] = o;
                    double candidate = model.objective(model.valuesOf(picked), areaOf(picked));
                    if (candidate < current - 1e-9) {
                        current = candidate;
                        kept = o;
                        improved = true;
                    }
                }
                picked[e] = kept;
            }
            // Moves of a whole family: the children of one node up or down together, finer than one cell, and delay
            // passed between a node's edge and its children's, which lets children with few small options take a
            // bigger share from the edge above where their options lie closer together.
            for (const auto& [parent, members] : siblings) {
                auto parentSlot = slotOf.find(parent);
                bool transfer = parentSlot != slotOf.end() && model.editable[parentSlot->second];
                if (members.size() < 2 && !transfer) continue;
                for (int kind = 0; kind < (transfer ? 2 : 1); ++kind)
                    for (double shift = -40.0; shift <= 40.0; shift += kind ? 2.0 : 1.0) {
                        if (shift == 0.0 || (kind == 0 && std::fabs(shift) > 12.0)) continue;
                        std::vector<int> trial = picked;
                        auto moveTo = [&](std::size_t e, double by) {
                            std::vector<double> target(corners);
                            for (int c = 0; c < corners; ++c) target[c] = model.optionExtra[e][picked[e]][c] + by * typicalRatio[c];
                            int option = nearest(e, target);
                            if (option >= 0) trial[e] = option;
                        };
                        for (std::size_t e : members) moveTo(e, shift);
                        if (kind == 1) moveTo(parentSlot->second, -shift);
                        if (trial == picked) continue;
                        double candidate = model.objective(model.valuesOf(trial), areaOf(trial));
                        if (candidate < current - 1e-9) {
                            current = candidate;
                            picked = trial;
                            improved = true;
                            for (std::size_t e : members) candidates[e].push_back(picked[e]);
                        }
                    }
            }
            if (!improved) break;
        }
        return current;
    };
    // The options in place are searched from as well, so a round never asks for a trunk that the model rates
    // worse than the one it has.
    std::vector<int> held = model.currentOption;
    bool heldAllowed = true;
    for (std::size_t e = 0; e < model.edges.size(); ++e)
        if (model.editable[e]) heldAllowed = heldAllowed && held[e] >= 0 && model.allowed[e][held[e]];
        else held[e] = choice[e];
    if (heldAllowed)
        for (std::size_t e = 0; e < model.edges.size(); ++e)
            if (model.editable[e]) candidates[e].push_back(held[e]);
    double fromRounding = search(choice);
    if (heldAllowed && held != choice && search(held) < fromRounding - 1e-9) choice = held;
    result.solved = true;
    for (std::size_t e = 0; e < model.edges.size(); ++e) {
        result.choice[model.edges[e]] = choice[e];
        std::vector<double> change(corners);
        for (int c = 0; c < corners; ++c) change[c] = values[model.variable[e][c]] - model.currentExtra[e][c];
        result.change[model.edges[e]] = change;
    }
    {
        std::vector<double> chosen = model.valuesOf(choice);
        result.predictedSkew.assign(modes, std::vector<double>(corners, 0.0));
        for (const auto& row : model.skewRows)
            result.predictedSkew[row.mode][row.corner] = std::max(result.predictedSkew[row.mode][row.corner], row.flat.value(chosen) - row.window);
        result.predictedArrival.assign(modes, std::vector<std::vector<double>>(corners, std::vector<double>(sinks, 0.0)));
        for (int m = 0; m < modes; ++m)
            for (int c = 0; c < corners; ++c)
                for (int k = 0; k < sinks; ++k)
                    if (times.clocked[m][c][k]) result.predictedArrival[m][c][k] = model.arrival[m][c][k].value(chosen);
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
