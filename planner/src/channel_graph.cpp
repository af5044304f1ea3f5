#include "channel_graph.hpp"

#include "errors.hpp"

#include <algorithm>
#include <cmath>
#include <limits>
#include <queue>

namespace kcts {

namespace {

constexpr long long maximumNodes = 6000000;

}  // namespace

ChannelGraph::ChannelGraph(const Problem& problem, double horizontalWeight, double verticalWeight, long long pitch)
    : problem_(problem), horizontalWeight_(horizontalWeight), verticalWeight_(verticalWeight) {
    const Geometry& geometry = problem.geometry;
    const Rect& core = geometry.core;
    pitch_ = pitch > 0 ? pitch : geometry.siteHeight;
    long long width = std::max<long long>(core.x1 - core.x0, 1);
    long long height = std::max<long long>(core.y1 - core.y0, 1);
    while ((width / pitch_ + 1) * (height / pitch_ + 1) > maximumNodes) pitch_ += geometry.siteHeight;
    pitchUm_ = problem.micrometres(pitch_);
    origin_ = Point{core.x0, core.y0};
    columns_ = static_cast<int>((width + pitch_ - 1) / pitch_);
    rows_ = static_cast<int>((height + pitch_ - 1) / pitch_);

    wireOpen_.assign(size(), 1);
    for (const auto& obstacle : geometry.routingObstacles) mark(obstacle.rect, wireOpen_);

    // Cells only in rows, outside every obstacle
    std::vector<std::uint8_t> inRow(size(), 0);
    for (const auto& row : geometry.rows) {
        Rect extent{row.origin.x, row.origin.y, row.origin.x + row.count * geometry.siteWidth,
                    row.origin.y + geometry.siteHeight};
        int columnLow = std::max(0, static_cast<int>(std::ceil((extent.x0 - origin_.x) / double(pitch_) - 0.5)));
        int columnHigh = std::min(columns_ - 1, static_cast<int>(std::floor((extent.x1 - origin_.x) / double(pitch_) - 0.5)));
        int rowLow = std::max(0, static_cast<int>(std::ceil((extent.y0 - origin_.y) / double(pitch_) - 0.5)));
        int rowHigh = std::min(rows_ - 1, static_cast<int>(std::floor((extent.y1 - origin_.y) / double(pitch_) - 0.5)));
        for (int r = rowLow; r <= rowHigh; ++r)
            for (int c = columnLow; c <= columnHigh; ++c) inRow[node(c, r)] = 1;
    }
    cellOpen_ = wireOpen_;
    for (int n = 0; n < size(); ++n)
        if (!inRow[n]) cellOpen_[n] = 0;
    for (const auto& obstacle : geometry.placementObstacles) mark(obstacle.rect, cellOpen_);

    capacity_.assign(size(), 0);
    auto sitesPerNode = static_cast<std::uint16_t>(std::max<long long>(1, pitch_ / geometry.siteWidth));
    for (int n = 0; n < size(); ++n)
        if (cellOpen_[n]) capacity_[n] = sitesPerNode;
}

void ChannelGraph::mark(const Rect& rect, std::vector<std::uint8_t>& open) const {
    // A node is covered when its centre lies strictly inside the rectangle.
    double low = (rect.x0 - origin_.x) / double(pitch_) - 0.5;
    double high = (rect.x1 - origin_.x) / double(pitch_) - 0.5;
    int columnLow = std::max(0, static_cast<int>(std::floor(low)) + 1);
    int columnHigh = std::min(columns_ - 1, static_cast<int>(std::ceil(high)) - 1);
    low = (rect.y0 - origin_.y) / double(pitch_) - 0.5;
    high = (rect.y1 - origin_.y) / double(pitch_) - 0.5;
    int rowLow = std::max(0, static_cast<int>(std::floor(low)) + 1);
    int rowHigh = std::min(rows_ - 1, static_cast<int>(std::ceil(high)) - 1);
    for (int r = rowLow; r <= rowHigh; ++r)
        for (int c = columnLow; c <= columnHigh; ++c) open[node(c, r)] = 0;
}

int ChannelGraph::node(const Point& point) const {
    long long column = (point.x - origin_.x) / pitch_;
    long long row = (point.y - origin_.y) / pitch_;
    column = std::clamp<long long>(column, 0, columns_ - 1);
    row = std::clamp<long long>(row, 0, rows_ - 1);
    return node(static_cast<int>(column), static_cast<int>(row));
}

Point ChannelGraph::centre(int index) const {
    return Point{origin_.x + column(index) * pitch_ + pitch_ / 2, origin_.y + row(index) * pitch_ + pitch_ / 2};
}

int ChannelGraph::stub(const Point& pin, const std::string& side, long long& stubLength) const {
    int start = node(pin);
    int stepColumn = side == "E" ? 1 : side == "W" ? -1 : 0;
    int stepRow = side == "N" ? 1 : side == "S" ? -1 : 0;
    int c = column(start), r = row(start);
    for (int step = 0; step < std::max(columns_, rows_); ++step) {
        if (c < 0 || r < 0 || c >= columns_ || r >= rows_) break;
        int candidate = node(c, r);
        if (wireOpen(candidate)) {
            stubLength = manhattan(pin, centre(candidate));
            return candidate;
        }
        c += stepColumn;
        r += stepRow;
    }
    return nearestWireOpen(pin, stubLength);
}

int ChannelGraph::nearestWireOpen(const Point& point, long long& distance) const {
    int start = node(point);
    if (wireOpen(start)) {
        distance = manhattan(point, centre(start));
        return start;
    }
    int startColumn = column(start), startRow = row(start);
    for (int radius = 1; radius < std::max(columns_, rows_); ++radius) {
        int best = -1;
        long long bestDistance = std::numeric_limits<long long>::max();
        for (int dc = -radius; dc <= radius; ++dc) {
            int remaining = radius - std::abs(dc);
            for (int dr : {-remaining, remaining}) {
                int c = startColumn + dc, r = startRow + dr;
                if (c < 0 || r < 0 || c >= columns_ || r >= rows_) continue;
                int candidate = node(c, r);
                if (!wireOpen(candidate)) continue;
                long long d = manhattan(point, centre(candidate));
                if (d < bestDistance) {
                    bestDistance = d;
                    best = candidate;
                }
            }
        }
        if (best >= 0) {
            distance = bestDistance;
            return best;
        }
    }
    return -1;
}

int ChannelGraph::nearestCellOpen(int start, int limit) const {
    if (cellOpen(start)) return start;
    int startColumn = column(start), startRow = row(start);
    for (int radius = 1; radius <= limit; ++radius) {
        for (int dc = -radius; dc <= radius; ++dc) {
            int remaining = radius - std::abs(dc);
            for (int dr : {-remaining, remaining}) {
                int c = startColumn + dc, r = startRow + dr;
                if (c < 0 || r < 0 || c >= columns_ || r >= rows_) continue;
                if (cellOpen(node(c, r))) return node(c, r);
            }
        }
    }
    return -1;
}

std::vector<int> ChannelGraph::route(int start, int goal) const {
    if (start < 0 || goal < 0 || !wireOpen(start) || !wireOpen(goal)) return {};
    if (start == goal) return {start};
    double minimumWeight = std::min(horizontalWeight_, verticalWeight_);
    int goalColumn = column(goal), goalRow = row(goal);
    auto heuristic = [&](int n) {
        return minimumWeight * pitchUm_ * (std::abs(column(n) - goalColumn) + std::abs(row(n) - goalRow));
    };

    std::vector<float> cost(size(), std::numeric_limits<float>::infinity());
    std::vector<int> parent(size(), -1);
    using Entry = std::pair<double, int>;
    std::priority_queue<Entry, std::vector<Entry>, std::greater<Entry>> open;
    cost[start] = 0.0f;
    open.push({heuristic(start), start});
    const int stepColumn[4] = {1, -1, 0, 0};
    const int stepRow[4] = {0, 0, 1, -1};
    while (!open.empty()) {
        auto [estimate, current] = open.top();
        open.pop();
        if (current == goal) break;
        if (estimate - heuristic(current) > cost[current] + 1e-6) continue;
        int c = column(current), r = row(current);
        for (int k = 0; k < 4; ++k) {
            int nc = c + stepColumn[k], nr = r + stepRow[k];
            if (nc < 0 || nr < 0 || nc >= columns_ || nr >= rows_) continue;
            int next = node(nc, nr);
            if (!wireOpen(next)) continue;
            // A small penalty for turning keeps routes to few bends.
            double step = pitchUm_ * (k < 2 ? horizontalWeight_ : verticalWeight_);
            int previous = parent[current];
            if (previous >= 0) {
                bool wasHorizontal = row(previous) == r;
                if (wasHorizontal != (k < 2)) step += 0.01 * pitchUm_;
            }
            float candidate = static_cast<float>(cost[current] + step);
            if (candidate < cost[next]) {
                cost[next] = candidate;
                parent[next] = current;
                open.push({candidate + heuristic(next), next});
            }
        }
    }
    if (parent[goal] < 0) return {};
    std::vector<int> path;
    for (int n = goal; n >= 0; n = parent[n]) path.push_back(n);
    std::reverse(path.begin(), path.end());
    return path;
}

std::vector<float> ChannelGraph::distances(int start) const {
    std::vector<float> cost(size(), std::numeric_limits<float>::infinity());
    if (start < 0 || !wireOpen(start)) return cost;
    using Entry = std::pair<float, int>;
    std::priority_queue<Entry, std::vector<Entry>, std::greater<Entry>> open;
    cost[start] = 0.0f;
    open.push({0.0f, start});
    const int stepColumn[4] = {1, -1, 0, 0};
    const int stepRow[4] = {0, 0, 1, -1};
    while (!open.empty()) {
        auto [value, current] = open.top();
        open.pop();
        if (value > cost[current]) continue;
        int c = column(current), r = row(current);
        for (int k = 0; k < 4; ++k) {
            int nc = c + stepColumn[k], nr = r + stepRow[k];
            if (nc < 0 || nr < 0 || nc >= columns_ || nr >= rows_) continue;
            int next = node(nc, nr);
            if (!wireOpen(next)) continue;
            float candidate = value + static_cast<float>(pitchUm_ * (k < 2 ? horizontalWeight_ : verticalWeight_));
            if (candidate < cost[next]) {
                cost[next] = candidate;
                open.push({candidate, next});
            }
        }
    }
    return cost;
}

bool ChannelGraph::lineOpen(int from, int to) const {
    int c0 = column(from), r0 = row(from), c1 = column(to), r1 = row(to);
    if (c0 != c1 && r0 != r1) return false;
    int stepColumn = (c1 > c0) - (c1 < c0), stepRow = (r1 > r0) - (r1 < r0);
    for (int c = c0, r = r0;; c += stepColumn, r += stepRow) {
        if (!wireOpen(node(c, r))) return false;
        if (c == c1 && r == r1) break;
    }
    return true;
}

std::vector<Point> ChannelGraph::corners(const std::vector<int>& path) const {
    std::vector<Point> result;
    if (path.empty()) return result;

    // Straighten: jump to the farthest node reachable by an open L-shape of the same length.
    std::vector<int> anchors{path.front()};
    std::size_t i = 0;
    while (i + 1 < path.size()) {
        std::size_t best = i + 1;
        int bestBend = -1;
        for (std::size_t j = path.size() - 1; j > i + 1; --j) {
            int distance = std::abs(column(path[j]) - column(path[i])) + std::abs(row(path[j]) - row(path[i]));
            if (distance != static_cast<int>(j - i)) continue;
            int bendHorizontalFirst = node(column(path[j]), row(path[i]));
            int bendVerticalFirst = node(column(path[i]), row(path[j]));
            if (lineOpen(path[i], bendHorizontalFirst) && lineOpen(bendHorizontalFirst, path[j])) {
                best = j;
                bestBend = bendHorizontalFirst;
                break;
            }
            if (lineOpen(path[i], bendVerticalFirst) && lineOpen(bendVerticalFirst, path[j])) {
                best = j;
                bestBend = bendVerticalFirst;
                break;
            }
        }
        if (bestBend >= 0 && bestBend != path[i] && bestBend != path[best]) anchors.push_back(bestBend);
        anchors.push_back(path[best]);
        i = best;
    }

    for (int anchor : anchors) {
        Point point = centre(anchor);
        if (!result.empty() && result.back() == point) continue;
        // Drop collinear middle points.
        if (result.size() >= 2) {
            const Point& a = result[result.size() - 2];
            const Point& b = result.back();
            if ((a.x == b.x && b.x == point.x) || (a.y == b.y && b.y == point.y)) result.pop_back();
        }
        result.push_back(point);
    }
    return result;
}

double ChannelGraph::pathLengthUm(const std::vector<int>& path) const {
    return path.size() < 2 ? 0.0 : pitchUm_ * static_cast<double>(path.size() - 1);
}

}  // namespace kcts
