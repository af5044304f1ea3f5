#pragma once

#include "problem.hpp"

#include <map>
#include <string>
#include <vector>

namespace kcts {

// A top-level path between two pins, with the sinks whose arrivals move its ends.
struct PinPair {
    int mode = -1, corner = -1;
    int fromSink = -1, toSink = -1;
    std::string fromPin, toPin, fromPort, toPort;
    double setupPs = 0.0, holdPs = 0.0;
};

// Latency window [min, max] of a pin behind a sink, for the sink's active edge at an entry slew.
struct Window {
    double low = 0.0, high = 0.0;
};

// Tightest difference bounds between two sinks over all their pin pairs, for one mode and corner:
// A_to - A_from <= bound + upper and A_from - A_to <= bound + lower.
struct SinkPairBounds {
    int fromSink = -1, toSink = -1;
    double upper = 0.0, lower = 0.0;
    std::vector<double> setups;
    double holdMinimum = 0.0;
    std::vector<int> pinPairs;
};

class Targets {
public:
    Targets(const Problem& problem);

    const std::vector<PinPair>& pinPairs() const { return pinPairs_; }
    int modeIndex(const std::string& name) const;
    int cornerIndex(const std::string& name) const;

    // Edge of a sink that the root's rising edge produces in a mode.
    Edge activeEdge(int sink, int mode) const;
    Window window(int sink, const std::string& port, int mode, int corner, double slew) const;

    // Bounds for a mode and corner, given the entry slew of every sink at that corner.
    std::vector<SinkPairBounds> bounds(int mode, int corner, const std::vector<double>& slews) const;

    // Smallest worst skew that any trunk can give, by binary search with Bellman-Ford, and one arrival set that
    // reaches it (relative values).
    static double floor(const std::vector<SinkPairBounds>& bounds, int sinkCount, std::vector<double>* arrivals);
    static bool feasible(const std::vector<SinkPairBounds>& bounds, int sinkCount, double bound,
                         std::vector<double>* arrivals);

    // Skew range [low, high] of a pin pair for given arrivals and slews.
    Window skewRange(const PinPair& pair, double fromArrival, double toArrival, double fromSlew, double toSlew) const;

private:
    const Problem& problem_;
    std::vector<PinPair> pinPairs_;
    std::map<std::string, int> sinkByPin_;
    std::map<std::string, int> registerByInstance_;

    int resolveSink(const std::string& pin, std::string& port, const std::string& where) const;
};

}  // namespace kcts
