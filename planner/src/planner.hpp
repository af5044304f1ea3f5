#pragma once

#include "channel_graph.hpp"
#include "fit.hpp"
#include "network.hpp"
#include "problem.hpp"
#include "targets.hpp"
#include "trunk.hpp"

#include <map>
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

// A cell of an earlier change list, named kcts_N_launch, kcts_N_padJ or kcts_N_repeaterM
struct EarlierCell {
    PlannedCell site;
    int edge = -1;
    std::string role;  // launch, pad or repeater
    int index = 0;
};

struct EarlierNet {
    std::string name, driver;
    std::vector<std::string> loads;
};

struct PreviousPlan {
    std::string file, design;
    std::vector<EarlierCell> cells;
    std::vector<EarlierNet> nets;
    // Planned arrival less target, of the active edge, by pin, mode and corner
    std::map<std::tuple<std::string, std::string, std::string>, double> errors;
    // Reasons of entries flagged, by pin, mode and corner, and skew above target of pin pairs, by from, to, mode and corner
    std::map<std::tuple<std::string, std::string, std::string>, std::string> reasons;
    std::map<std::tuple<std::string, std::string, std::string, std::string>, double> pairExcess;
    std::map<std::string, std::map<std::string, double>> skew, insertion;  // mode, corner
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
    int lastRepair_ = -1;
    int lastRepeaters_ = -1;  // the edge's repeater count before the last repair, when it added a repeater
    std::set<int> waivedRepeaters_;
    std::vector<std::vector<double>> edgeSlews(Edge edge = Edge::Rise) const;
    void realiseAndRepair();
    void sizeEntryRepeaters();
    void computeFloors(const std::vector<std::vector<std::vector<double>>>& slews);
    bool repairable(int edge) const { return editable_.empty() || editable_.count(edge) > 0; }

    // Netlist drop
    const PreviousPlan* previous_ = nullptr;
    std::vector<std::vector<std::vector<double>>> dropArrivals_, dropTargets_;  // [mode][corner][sink]
    std::vector<std::vector<double>> dropShift_;                // [corner][sink]
    std::map<int, std::vector<std::string>> restoreEarlierCells();
    void checkEarlierTopology(const std::map<int, std::vector<std::string>>& cellsOf) const;
    void computeDropTargets();
    std::set<int> chooseRepadded() const;
    void noteDrop(const std::set<int>& repadded);
    void chooseOptions(const Schedule& schedule);
    void selfCheck();
    void checkParityAndPulse();
};

}  // namespace kcts
