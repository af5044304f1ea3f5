#pragma once

#include "channel_graph.hpp"
#include "fit.hpp"
#include "network.hpp"
#include "problem.hpp"
#include "targets.hpp"
#include "trunk.hpp"

#include <memory>
#include <set>
#include <tuple>
#include <string>
#include <vector>

namespace kcts {

struct Prediction {
    std::string pin, mode, corner, edge;
    double target = 0.0, arrival = 0.0, slew = 0.0;
};

struct Flag {
    std::string pin, to, mode, corner, reason;
    double error = 0.0;
};

struct PreviousPlan {
    std::string file, design;
    std::vector<std::pair<std::string, std::string>> cells;  // name, master
    std::map<std::string, std::map<std::string, std::map<std::string, double>>> targets;  // pin, mode, corner
    std::map<std::string, PlannedCell> origins;
};

PreviousPlan readPrevious(const std::string& file);

class Planner {
public:
    Planner(const Problem& problem, const Libraries& libraries, int threads);

    void run(const PreviousPlan* previous);
    std::string changeList(double runtimeSeconds) const;
    std::string report(double runtimeSeconds) const;

private:
    const Problem& problem_;
    const Libraries& libraries_;
    WireModel wires_;
    Targets targets_;
    int threads_ = 1;
    std::unique_ptr<ChannelGraph> graph_;
    std::unique_ptr<Trunk> trunk_;
    SinkTimes times_;
    Schedule schedule_;
    std::vector<std::vector<double>> floors_;
    std::vector<std::vector<std::vector<double>>> balanced_;  // unscheduled targets [mode][corner][sink]
    std::vector<std::vector<std::vector<double>>> scheduled_;
    std::vector<Prediction> predictions_;
    std::vector<Flag> flags_;
    std::vector<std::vector<double>> skew_, insertion_, tnsPlanned_;
    std::vector<std::string> notes_;

    bool repairElectrical(bool entryWindow);
    double plannedSlewLimit() const;
    std::vector<double> netWorstSlews() const;
    double slewExcess() const;
    double realisedObjective() const;
    double realisedQuality() const;
    double realisedTracking() const;
    void realisedSlack(std::vector<std::vector<double>>& tns, std::map<std::tuple<int, int, int, int>, double>& holdWorst,
                       std::vector<double>* pairHold = nullptr) const;
    void polish(bool sameWidth);
    double capOverrun() const;
    double entrySlewMiss(int sink, int mode, int corner) const;
    std::vector<std::vector<double>> realisedSkew() const;
    std::vector<std::vector<double>> floorsAt(const std::vector<std::vector<std::vector<double>>>& slews) const;
    std::set<int> waived_;
    std::set<int> split_;  // entry edges given a repeater for their slew, each once
    std::map<int, std::size_t> sizedRepeaters_;  // entry edges whose repeater master was chosen, with their count
    std::set<int> editable_;
    bool frozen_ = false;
    int lastRepair_ = -1;
    int lastRepeaters_ = -1;  // the edge's repeater count before the last repair, when it added a repeater
    std::set<int> waivedRepeaters_;
    std::vector<std::vector<double>> edgeSlews(Edge edge = Edge::Rise) const;
    void realiseAndRepair();
    void sizeEntryRepeaters();
    void computeFloors(const std::vector<std::vector<std::vector<double>>>& slews);
    void chooseOptions(const Schedule& schedule);
    void selfCheck();
    void checkParityAndPulse();
};

}  // namespace kcts
