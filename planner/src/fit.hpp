#pragma once

#include "network.hpp"
#include "targets.hpp"
#include "trunk.hpp"

#include <map>
#include <string>
#include <vector>

namespace kcts {

// Arrival and slew of every sink's active edge, for every mode and corner.
struct SinkTimes {
    std::vector<std::vector<std::vector<double>>> arrival, slew;  // [mode][corner][sink]
    std::vector<std::vector<std::vector<char>>> clocked;
    std::vector<std::vector<ModeCornerTiming>> timing;            // [mode][corner]
};

SinkTimes collectSinkTimes(const Trunk& trunk, const Targets& targets, int threads);

struct Schedule {
    bool solved = false;
    std::map<int, int> choice;                                  // tree node to the option chosen
    std::map<int, std::vector<double>> change;                  // tree node to the programme's change of padding
    std::vector<std::vector<std::vector<double>>> target;       // [mode][corner][sink], scheduled
    std::vector<std::vector<std::vector<double>>> balanced;     // [mode][corner][sink], before scheduling
    std::vector<std::vector<double>> excess;                    // [mode][corner] skew above target
    std::vector<std::vector<double>> capExcess;                 // [mode][corner] insertion above cap
    std::vector<std::vector<double>> tnsUnscheduled;
    std::vector<std::vector<double>> predictedSkew;                  // [mode][corner], with the options chosen
    std::vector<std::vector<std::vector<double>>> predictedArrival;  // [mode][corner][sink], with the options chosen
};

struct FitSettings {
    bool schedule = true;
    double marginPs = 0.0;
    // Margin below the skew target by mode and corner, or marginPs everywhere when empty
    std::vector<std::vector<double>> skewMarginPs;
    double capMarginPs = 0.0;
    bool keepLaunchStatus = false;
    // Launch masters stay on every edge whose launch drives further cells, because its output slew moves their delays.
    bool keepDrivingLaunch = false;
    // Cost of every ps that an edge's padding moves from what is in place
    double stayWeight = 0.0;
    // Arrivals to hold, [mode][corner][sink], and the cost of every ps away from them, or none when empty
    std::vector<std::vector<std::vector<double>>> trackArrival;
    double trackWeight = 0.0;
    // Largest change of an edge's delay at any corner
    double trustRadiusPs = 1e30;
    // Edges whose padding may change, or empty for every edge.
    std::vector<int> editable;
};

// Steps 5, 6 and 8: padding of every edge that keeps pair skews within target at each corner and insertion within
// the cap, then spends the remaining allowance on setup TNS with soft hold constraints.
Schedule fitAndSchedule(const Trunk& trunk, const Targets& targets, const SinkTimes& times, const FitSettings& settings);

// Largest internal latency of a sink's master at a slew, or zero for a top-level register.
double internalLatency(const Problem& problem, const Targets& targets, int sink, int mode, int corner, double slew);

}  // namespace kcts
