#pragma once

#include "channel_graph.hpp"
#include "network.hpp"
#include "problem.hpp"

#include <boost/container/small_vector.hpp>

#include <map>
#include <string>
#include <vector>

namespace kcts {

// Menus hold thousands of options per edge, so their short lists live inline.
using PadChain = boost::container::small_vector<int, 4>;
using CornerValues = boost::container::small_vector<double, 4>;

// One way of starting a tree edge: a chain of pad cells followed by the launch cell that drives the edge's wire.
struct EdgeOption {
    PadChain pads;
    int launch = -1;
    // Per corner, from the edge input to the launch output, and for a launch that drives its sink alone on to the
    // sink with the shift of an entry's internal latency that the sink's slew brings
    CornerValues delay;
    CornerValues outputSlew;        // per corner, at the launch output
    CornerValues inputCapacitance;  // per corner, of the first cell
    double area = 0.0;
};

struct TreeNode {
    int tree = -1;
    Point point;
    int graphNode = -1;
    int parent = -1;
    std::vector<int> children;
    int sink = -1;
    std::string cellPin;  // leaf that is an input pin of a start clock cell, such as a divider clock pin
    // Edge from the parent to this node
    std::vector<int> path;
    long long stubDbu = 0;
    int repeater = -1;
    int segments = 1;
    std::vector<int> repeaterNodes;
    EdgeOption option;
    std::vector<EdgeOption> options;
    int optionIndex = -1;
    int minimumOption = -1;
    bool needsLaunch = false;
    std::vector<double> slewSensitivity;  // per corner, change of the arrivals below for a ps of input slew
    // Per corner, change of the launch's delay and output slew for a fF more on its net
    std::vector<double> loadDelaySensitivity, loadSlewSensitivity;
    bool isLeaf() const { return sink >= 0 || !cellPin.empty(); }
};

struct Tree {
    std::string net;
    std::string driverPin;
    Point driverPoint;
    int driverNode = -1;
    int root = -1;
};

struct PlannedCell {
    std::string name, master, orient;
    Point origin;
    long long displacement = 0;
};

struct PlannedMove {
    std::string cell, orient;
    Point origin;
};

class Trunk {
public:
    Trunk(const Problem& problem, const Libraries& libraries, const WireModel& wires, const ChannelGraph& graph);

    std::vector<Tree> trees;
    std::vector<TreeNode> nodes;
    Network network;
    std::vector<std::string> disconnected;
    std::vector<PlannedMove> moves;
    std::vector<PlannedMove> moveTargets;
    // Pad and launch cells of every edge, in order, by tree node
    std::map<int, std::vector<int>> edgeCells;
    // Edges without cells whose wire hangs on a net, by net
    std::map<int, std::vector<int>> netEdges;
    std::vector<std::string> slowCorners;
    std::string slowCorner;
    std::vector<std::string> channelProblems;
    std::vector<std::string> routeProblems;
    std::vector<std::string> slewProblems;
    std::map<int, long long> legalisationShift;  // by network cell
    std::map<std::string, PlannedCell> pinned;    // sites that cells keep from one realisation to the next, by name
    // Cells of an earlier plan that keep their master and exact site, by name
    std::map<std::string, PlannedCell> kept;
    // Every edge keeps the option in use on its menu, even one that the menu would leave off.
    bool holdOptions = false;
    int threads = 1;

    // Steps 2 to 4
    void buildTopology();
    void bufferEdges();
    // Spread an edge's repeaters again, a given number of them.
    void changeRepeaters(int node, int count);
    // Repeaters of an edge at given points, as an earlier plan placed them.
    void keepRepeaters(int node, const std::vector<Point>& points);
    // Menu of pad and launch options of every edge, for the input slew of each edge at each corner.
    void buildOptions(const std::vector<std::vector<double>>& edgeInputSlew, const std::vector<std::vector<double>>& edgeFallSlew = {});
    // Network with legal sites and routed nets for the current options.
    void realise();
    // Keep the sites of the current new cells for the next realisation.
    void pinCurrentCells();

    const Problem& problem() const { return problem_; }
    const TimingContext& context() const { return context_; }
    int repeaterCell() const { return repeaterCell_; }

    // Delay through a clock cell at the slow corner, for a 20 ps edge into 5 fF.
    double nominalDelay(const std::string& master, const std::string& fromPin, const std::string& toPin) const;

    // Tree edges that a sink's clock passes in a mode, by child node, and the pins from the root to the sink.
    std::vector<int> tracePath(int sink, const Mode& mode, std::vector<int>& pins) const;
    // Tree edges above every leaf among the pins of a clock path.
    std::vector<int> treeEdges(const std::vector<int>& pins) const;
    // Wire that a launch cell at the top of an edge drives, in um, and the input capacitance at its ends.
    double hangingWire(int node) const;
    double hangingPins(int node, const std::string& corner) const;
    // Wire of an edge and everything below it, in um.
    double wireBelow(int node) const;
    // Longest stretch of an edge between two of its cells, or between a cell and the edge's ends, in um.
    double longestSpanUm(int node) const;
    // Slew at the slow corner at the end of a wire that the repeater master drives into another repeater.
    double repeaterSlew(double lengthUm) const;
    // Tree edges above a node including its own edge.
    std::vector<int> edgesAbove(int node) const;
    int edgeInputPin(int node) const { return edgeInputPin_.count(node) ? edgeInputPin_.at(node) : -1; }
    int sinkPin(int sink) const { return sinkPin_.at(sink); }

private:
    const Problem& problem_;
    const Libraries& libraries_;
    const WireModel& wires_;
    const ChannelGraph& graph_;
    TimingContext context_;
    int repeaterCell_ = -1;
    double segmentUm_ = 0.0;
    double delayPerUm_ = 1.0;
    std::map<int, int> edgeInputPin_;
    std::map<int, int> sinkPin_;
    std::map<int, int> leafOfPin_;
    std::vector<PadChain> padChains_;
    std::vector<int> chainParent_;
    std::vector<double> candidateArea_;

    void chooseRepeater();
    void buildPadChains();
    void placeRepeaters(TreeNode& node);
    int segmentsFor(double lengthUm, double slewLimit, int cell) const;
    double stageSlew(int cell, double lengthUm, double loadCapacitance, const std::string& corner) const;
    void routeNet(NetworkNet& net);
    int addNewCell(int candidate, const Point& point, const std::string& role, int edge, int& inputPin, int& outputPin);
    int addNet(const std::string& name, int driver, bool isNew);
    void connect(int net, int load);
};

}  // namespace kcts
