#pragma once

#include "problem.hpp"

#include <cstdint>
#include <vector>

namespace kcts {

// The core rasterised at about one row height. Nodes under a routing obstacle are closed to wires, nodes under any
// obstacle are closed to cells.
class ChannelGraph {
public:
    // A pitch of zero means about one row height.
    ChannelGraph(const Problem& problem, double horizontalWeight, double verticalWeight, long long pitch = 0);

    int columns() const { return columns_; }
    int rows() const { return rows_; }
    long long pitch() const { return pitch_; }
    int size() const { return columns_ * rows_; }
    double pitchUm() const { return pitchUm_; }
    double horizontalWeight() const { return horizontalWeight_; }
    double verticalWeight() const { return verticalWeight_; }

    int node(const Point& point) const;
    int node(int column, int row) const { return row * columns_ + column; }
    int column(int node) const { return node % columns_; }
    int row(int node) const { return node / columns_; }
    Point centre(int node) const;
    bool wireOpen(int node) const { return wireOpen_[node] != 0; }
    bool cellOpen(int node) const { return cellOpen_[node] != 0; }
    int capacity(int node) const { return capacity_[node]; }

    // Node where a pin joins the graph: the first wire-open node walking away from the pin's partition edge.
    int stub(const Point& pin, const std::string& side, long long& stubLength) const;
    int nearestWireOpen(const Point& point, long long& distance) const;
    int nearestCellOpen(int node, int limit) const;

    // Cheapest route by A*, as a list of nodes from start to goal, empty when none exists.
    std::vector<int> route(int start, int goal) const;
    // Cost of the cheapest route from a node to every node, in weighted um.
    std::vector<float> distances(int start) const;
    // Corner points of a node path, with the path straightened where an L-shape of equal length is open.
    std::vector<Point> corners(const std::vector<int>& path) const;
    double pathLengthUm(const std::vector<int>& path) const;

private:
    const Problem& problem_;
    long long pitch_ = 0;
    double pitchUm_ = 0.0;
    Point origin_;
    int columns_ = 0, rows_ = 0;
    double horizontalWeight_ = 1.0, verticalWeight_ = 1.0;
    std::vector<std::uint8_t> wireOpen_, cellOpen_;
    std::vector<std::uint16_t> capacity_;

    void mark(const Rect& rect, std::vector<std::uint8_t>& open) const;
    bool lineOpen(int from, int to) const;
};

}  // namespace kcts
