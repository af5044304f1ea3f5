#pragma once

#include <map>
#include <string>
#include <vector>

namespace kcts {

enum class Edge { Rise = 0, Fall = 1 };
inline Edge otherEdge(Edge edge) { return edge == Edge::Rise ? Edge::Fall : Edge::Rise; }
inline const char* edgeName(Edge edge) { return edge == Edge::Rise ? "rise" : "fall"; }

// NLDM table in ps and fF, indexed by input slew then load capacitance.
struct DelayTable {
    std::vector<double> slews;
    std::vector<double> loads;
    std::vector<double> values;
    bool empty() const { return values.empty(); }
    double lookup(double slew, double load) const;
};

enum class TimingSense { Positive, Negative, NonUnate };

struct TimingArc {
    std::string fromPin;
    std::string toPin;
    TimingSense sense = TimingSense::Positive;
    std::string type;  // combinational, rising_edge, falling_edge
    DelayTable cellRise, cellFall, riseTransition, fallTransition;

    // Output edge caused by an input edge, or false when the arc does not produce it.
    bool produces(Edge inputEdge, Edge outputEdge) const;
    double delay(Edge outputEdge, double slew, double load) const;
    double transition(Edge outputEdge, double slew, double load) const;
};

struct LibertyPin {
    std::string name;
    std::string direction;
    double riseCapacitance = 0.0;
    double fallCapacitance = 0.0;
    double maxTransition = 0.0;
    double maxCapacitance = 0.0;
    double capacitance(Edge edge) const { return edge == Edge::Rise ? riseCapacitance : fallCapacitance; }
};

struct LibertyCell {
    std::string name;
    std::string file;
    double area = 0.0;
    std::map<std::string, LibertyPin> pins;
    std::vector<TimingArc> arcs;

    const LibertyPin* pin(const std::string& pinName) const;
    const TimingArc* arc(const std::string& fromPin, const std::string& toPin) const;
};

// All cells of one corner, gathered from several Liberty files.
class CornerLibrary {
public:
    void read(const std::string& file);
    const LibertyCell* cell(const std::string& name) const;
    double defaultMaxTransition() const { return defaultMaxTransition_; }

private:
    std::map<std::string, LibertyCell> cells_;
    double defaultMaxTransition_ = 0.0;
};

}  // namespace kcts
