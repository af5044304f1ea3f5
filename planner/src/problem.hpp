#pragma once

#include "liberty.hpp"

#include <array>
#include <map>
#include <string>
#include <vector>

namespace kcts {

struct Point {
    long long x = 0;
    long long y = 0;
    bool operator==(const Point& other) const { return x == other.x && y == other.y; }
    bool operator!=(const Point& other) const { return !(*this == other); }
};

inline long long manhattan(const Point& a, const Point& b) {
    return (a.x > b.x ? a.x - b.x : b.x - a.x) + (a.y > b.y ? a.y - b.y : b.y - a.y);
}

struct Rect {
    long long x0 = 0, y0 = 0, x1 = 0, y1 = 0;
    bool contains(const Point& p) const { return p.x >= x0 && p.x <= x1 && p.y >= y0 && p.y <= y1; }
    bool overlaps(const Rect& other) const { return x0 < other.x1 && other.x0 < x1 && y0 < other.y1 && other.y0 < y1; }
};

struct Obstacle {
    Rect rect;
    std::string source;
};

struct Layer {
    std::string name;
    std::string direction;
    std::map<std::string, double> resistancePerUm;
    std::map<std::string, double> capacitancePerUm;
};

// One cut between two routing layers
struct Via {
    std::string name, below, above;
    std::map<std::string, double> resistance;
};

struct Row {
    Point origin;
    std::string orient;
    long long count = 0;
};

struct Geometry {
    Rect die, core;
    std::string siteName;
    long long siteWidth = 0, siteHeight = 0;
    std::vector<Row> rows;
    std::vector<Obstacle> routingObstacles;
    std::vector<Obstacle> placementObstacles;
    std::vector<Layer> layers;
    std::vector<Via> vias;
    std::string ndrName;
    double ndrWidthMultiplier = 1.0, ndrSpacingMultiplier = 1.0;
};

struct CandidateCell {
    std::string name, role, vt;
    int widthSites = 0;
    std::string input, output;
};

struct ClockDefinition {
    std::string name, source, master;
    double periodPs = 0.0;
    int divideBy = 1;
    bool combinational = false;
};

struct Mode {
    std::string name, sdc, sdcDigest, root;
    double rootSlewPs = 0.0;
    std::map<std::string, int> caseValues;
    std::vector<ClockDefinition> clocks;
    const ClockDefinition* clock(const std::string& clockName) const;
    // Division of a clock relative to the root, following its masters.
    int division(const std::string& clockName) const;
};

struct ClockPort {
    std::string name, layer;
    Point location;
};

struct CellPin {
    std::string name, direction, net;
};

struct ClockCell {
    std::string name, master, orient, role;
    Point origin;
    bool movable = false;
    bool inverting = false;
    std::vector<CellPin> pins;
    const CellPin* pin(const std::string& pinName) const;
};

struct ClockNet {
    std::string name, driver;
    std::vector<std::string> loads;
};

struct SinkMode {
    std::string clock, sense;
};

struct Sink {
    std::string pin, kind, instance, net, side, layer;
    Point location;
    std::map<std::string, double> capacitance;
    std::map<std::string, SinkMode> modes;
    bool isEntry() const { return kind == "entry"; }
};

struct Partition {
    std::string instance, master, orient;
    Point origin;
    Rect bbox;
};

struct LatencyPort {
    std::string name, direction;
    int registers = 0;
    std::vector<std::array<double, 2>> rise, fall;
};

struct LatencyTable {
    std::string master, corner, clockPin;
    std::vector<double> slews;
    double entryCapacitanceRise = 0.0, entryCapacitanceFall = 0.0;
    double pulseHigh = 0.0, pulseLow = 0.0;
    int sinkCount = 0;
    std::vector<std::array<double, 3>> sinkRise, sinkFall;
    std::vector<LatencyPort> ports;
    std::map<std::string, std::string> digests;

    const LatencyPort* port(const std::string& name) const;
    std::array<double, 2> portWindow(const LatencyPort& port, Edge edge, double slew) const;
    std::array<double, 3> sinkWindow(Edge edge, double slew) const;
};

struct TimingPair {
    std::string mode, corner, from, to;
    double setupPs = 0.0, holdPs = 0.0;
};

struct RegisterSlack {
    std::string mode, corner, pin;
    double setupPs = 0.0, holdPs = 0.0;
};

struct Settings {
    double maxTransitionPs = 0.0, maxCapacitanceFf = 0.0;
    double derateEarly = 1.0, derateLate = 1.0;
    double holdMarginPs = 0.0, tolerancePs = 0.0;
    std::map<std::string, std::map<std::string, double>> skewTargetPs, insertionCapPs;
    double entrySlewLowPs = 0.0, entrySlewHighPs = 0.0;

    // The trunk is planned to 85 % of the clock transition limit where the insertion cap allows. The routed trunk
    // among its neighbours reads slower than the planner's wire model, and a plan held to the limit itself ended
    // 11 % over it on the chip.
    double plannedTransitionPs() const { return 0.85 * maxTransitionPs; }
};

struct Problem {
    std::string file, digest, design;
    long long dbuPerUm = 1000;
    std::string fingerprintDigest;
    std::vector<std::string> fingerprintLines;
    std::vector<std::string> corners;
    Geometry geometry;
    std::map<std::string, std::vector<std::string>> libertyFiles;
    std::vector<CandidateCell> candidates;
    std::vector<Mode> modes;
    std::vector<ClockCell> clockCells;
    std::vector<ClockNet> clockNets;
    std::vector<ClockPort> ports;
    std::vector<Sink> sinks;
    std::vector<Partition> partitions;
    std::map<std::string, std::map<std::string, LatencyTable>> masters;
    std::vector<TimingPair> pairs;
    std::vector<RegisterSlack> registerSlacks;
    Settings settings;

    const Partition* partition(const std::string& instance) const;
    const ClockCell* clockCell(const std::string& name) const;
    const ClockPort* port(const std::string& name) const;
    const Mode* mode(const std::string& name) const;
    double micrometres(long long dbu) const { return static_cast<double>(dbu) / static_cast<double>(dbuPerUm); }
};

Problem readProblem(const std::string& file);

}  // namespace kcts
