#include "targets.hpp"

#include "errors.hpp"

#include <algorithm>
#include <cmath>
#include <limits>

namespace kcts {

Targets::Targets(const Problem& problem) : problem_(problem) {
    for (std::size_t k = 0; k < problem.sinks.size(); ++k) {
        sinkByPin_[problem.sinks[k].pin] = static_cast<int>(k);
        if (!problem.sinks[k].isEntry()) registerByInstance_[problem.sinks[k].instance] = static_cast<int>(k);
    }

    for (std::size_t i = 0; i < problem.pairs.size(); ++i) {
        const TimingPair& item = problem.pairs[i];
        std::string where = problem.file + ": timing pair " + std::to_string(i) + " (" + item.from + " to " + item.to + ")";
        PinPair pair;
        pair.mode = modeIndex(item.mode);
        pair.corner = cornerIndex(item.corner);
        pair.fromPin = item.from;
        pair.toPin = item.to;
        pair.fromSink = resolveSink(item.from, pair.fromPort, where);
        pair.toSink = resolveSink(item.to, pair.toPort, where);
        pair.setupPs = item.setupPs;
        pair.holdPs = item.holdPs;
        const Sink& from = problem.sinks[pair.fromSink];
        const Sink& to = problem.sinks[pair.toSink];
        // Skew inside one instance is the partition's own business.
        if (from.instance == to.instance) continue;
        if (!from.modes.count(item.mode) || !to.modes.count(item.mode))
            fail(2, where + ": an end is not clocked in mode " + item.mode);
        for (const auto& [sink, port] : {std::make_pair(pair.fromSink, pair.fromPort), std::make_pair(pair.toSink, pair.toPort)}) {
            if (port.empty()) continue;
            const std::string& master = problem.partition(problem.sinks[sink].instance)->master;
            const LatencyTable& table = problem.masters.at(master).at(item.corner);
            const LatencyPort* found = table.port(port);
            if (!found) fail(2, where + ": master " + master + " has no port " + port + " in its latency table");
        }
        pinPairs_.push_back(pair);
    }
}

int Targets::modeIndex(const std::string& name) const {
    for (std::size_t m = 0; m < problem_.modes.size(); ++m)
        if (problem_.modes[m].name == name) return static_cast<int>(m);
    return -1;
}

int Targets::cornerIndex(const std::string& name) const {
    for (std::size_t c = 0; c < problem_.corners.size(); ++c)
        if (problem_.corners[c] == name) return static_cast<int>(c);
    return -1;
}

int Targets::resolveSink(const std::string& pin, std::string& port, const std::string& where) const {
    port.clear();
    auto exact = sinkByPin_.find(pin);
    if (exact != sinkByPin_.end() && !problem_.sinks[exact->second].isEntry()) return exact->second;

    // Instance names may hold a slash themselves, so every split is tried from the right.
    for (std::size_t slash = pin.rfind('/'); slash != std::string::npos && slash > 0; slash = pin.rfind('/', slash - 1)) {
        std::string instance = pin.substr(0, slash);
        auto reg = registerByInstance_.find(instance);
        if (reg != registerByInstance_.end()) return reg->second;
        if (problem_.partition(instance)) {
            port = pin.substr(slash + 1);
            for (std::size_t k = 0; k < problem_.sinks.size(); ++k)
                if (problem_.sinks[k].isEntry() && problem_.sinks[k].instance == instance) return static_cast<int>(k);
            fail(2, where + ": partition " + instance + " has no clock entry among the sinks");
        }
    }
    fail(2, where + ": pin " + pin + " is neither a partition pin nor a top-level register");
}

Edge Targets::activeEdge(int sink, int mode) const {
    const Sink& item = problem_.sinks[sink];
    auto found = item.modes.find(problem_.modes[mode].name);
    if (found == item.modes.end()) return Edge::Rise;
    return found->second.sense == "negative" ? Edge::Fall : Edge::Rise;
}

Window Targets::window(int sink, const std::string& port, int mode, int corner, double slew) const {
    if (port.empty()) return Window{};
    const Sink& item = problem_.sinks[sink];
    const std::string& master = problem_.partition(item.instance)->master;
    const LatencyTable& table = problem_.masters.at(master).at(problem_.corners[corner]);
    std::array<double, 2> range = table.portWindow(*table.port(port), activeEdge(sink, mode), slew);
    return Window{range[0], range[1]};
}

std::vector<SinkPairBounds> Targets::bounds(int mode, int corner, const std::vector<double>& slews) const {
    std::map<std::pair<int, int>, SinkPairBounds> gathered;
    for (std::size_t i = 0; i < pinPairs_.size(); ++i) {
        const PinPair& pair = pinPairs_[i];
        if (pair.mode != mode || pair.corner != corner) continue;
        Window launch = window(pair.fromSink, pair.fromPort, mode, corner, slews[pair.fromSink]);
        Window capture = window(pair.toSink, pair.toPort, mode, corner, slews[pair.toSink]);
        double upper = -capture.high + launch.low;
        double lower = capture.low - launch.high;
        auto key = std::make_pair(pair.fromSink, pair.toSink);
        auto found = gathered.find(key);
        if (found == gathered.end()) {
            SinkPairBounds entry;
            entry.fromSink = pair.fromSink;
            entry.toSink = pair.toSink;
            entry.upper = upper;
            entry.lower = lower;
            entry.holdMinimum = pair.holdPs;
            found = gathered.emplace(key, entry).first;
        } else {
            found->second.upper = std::min(found->second.upper, upper);
            found->second.lower = std::min(found->second.lower, lower);
            found->second.holdMinimum = std::min(found->second.holdMinimum, pair.holdPs);
        }
        found->second.setups.push_back(pair.setupPs);
        found->second.pinPairs.push_back(static_cast<int>(i));
    }
    std::vector<SinkPairBounds> result;
    for (auto& [key, entry] : gathered) result.push_back(entry);
    return result;
}

bool Targets::feasible(const std::vector<SinkPairBounds>& bounds, int sinkCount, double bound,
                       std::vector<double>* arrivals) {
    struct Arc {
        int from, to;
        double weight;
    };
    std::vector<Arc> arcs;
    for (const auto& item : bounds) {
        arcs.push_back(Arc{item.fromSink, item.toSink, bound + item.upper});
        arcs.push_back(Arc{item.toSink, item.fromSink, bound + item.lower});
    }
    std::vector<double> distance(sinkCount, 0.0);
    for (int pass = 0; pass <= sinkCount; ++pass) {
        bool changed = false;
        for (const auto& arc : arcs) {
            if (distance[arc.from] + arc.weight < distance[arc.to] - 1e-9) {
                distance[arc.to] = distance[arc.from] + arc.weight;
                changed = true;
            }
        }
        if (!changed) {
            if (arrivals) *arrivals = distance;
            return true;
        }
    }
    return false;
}

double Targets::floor(const std::vector<SinkPairBounds>& bounds, int sinkCount, std::vector<double>* arrivals) {
    if (bounds.empty()) {
        if (arrivals) arrivals->assign(sinkCount, 0.0);
        return 0.0;
    }
    // The worst skew of one pair is at least half its two windows together.
    double low = 0.0;
    for (const auto& item : bounds) low = std::max(low, -(item.upper + item.lower) / 2.0);
    double high = low + 1.0;
    while (!feasible(bounds, sinkCount, high, nullptr)) high = low + 2.0 * (high - low);
    for (int iteration = 0; iteration < 60 && high - low > 1e-4; ++iteration) {
        double middle = 0.5 * (low + high);
        if (feasible(bounds, sinkCount, middle, nullptr)) high = middle;
        else low = middle;
    }
    if (arrivals) feasible(bounds, sinkCount, high, arrivals);
    return high;
}

Window Targets::skewRange(const PinPair& pair, double fromArrival, double toArrival, double fromSlew,
                          double toSlew) const {
    Window launch = window(pair.fromSink, pair.fromPort, pair.mode, pair.corner, fromSlew);
    Window capture = window(pair.toSink, pair.toPort, pair.mode, pair.corner, toSlew);
    return Window{toArrival + capture.low - fromArrival - launch.high, toArrival + capture.high - fromArrival - launch.low};
}

}  // namespace kcts
