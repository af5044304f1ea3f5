#include "free_space.hpp"

#include <algorithm>
#include <cmath>
#include <limits>

namespace kcts {

FreeSpace::FreeSpace(const Problem& problem) {
    const Geometry& geometry = problem.geometry;
    siteWidth_ = geometry.siteWidth;
    siteHeight_ = geometry.siteHeight;

    std::vector<Rect> blocked;
    for (const auto& obstacle : geometry.placementObstacles) blocked.push_back(obstacle.rect);
    for (const auto& obstacle : geometry.routingObstacles) blocked.push_back(obstacle.rect);
    std::sort(blocked.begin(), blocked.end(), [](const Rect& a, const Rect& b) { return a.y0 < b.y0; });

    for (const auto& row : geometry.rows) {
        RowSpace space;
        space.y = row.origin.y;
        space.x0 = row.origin.x;
        space.orient = row.orient;
        Rect extent{row.origin.x, row.origin.y, row.origin.x + row.count * siteWidth_, row.origin.y + siteHeight_};
        std::vector<std::pair<long long, long long>> cuts;
        for (const auto& rect : blocked) {
            if (rect.y0 >= extent.y1) break;
            if (!rect.overlaps(extent)) continue;
            long long first = (rect.x0 - space.x0) / siteWidth_;
            if (rect.x0 - space.x0 < 0) first = -1;
            long long last = (rect.x1 - space.x0 + siteWidth_ - 1) / siteWidth_;
            cuts.push_back({std::max<long long>(0, first), std::min(row.count, last)});
        }
        std::sort(cuts.begin(), cuts.end());
        long long position = 0;
        for (const auto& [start, end] : cuts) {
            // A site is blocked when it overlaps the rectangle, so the cut covers partial sites too.
            if (start > position) space.free.push_back({position, start});
            position = std::max(position, end);
        }
        if (position < row.count) space.free.push_back({position, row.count});
        rows_.push_back(space);
    }
    std::sort(rows_.begin(), rows_.end(), [](const RowSpace& a, const RowSpace& b) { return a.y < b.y; });
}

bool FreeSpace::place(const Point& centre, int widthSites, Point& origin, std::string& orient,
                      long long& displacement) {
    if (rows_.empty()) return false;
    long long desiredY = centre.y - siteHeight_ / 2;
    auto upper = std::lower_bound(rows_.begin(), rows_.end(), desiredY,
                                  [](const RowSpace& row, long long y) { return row.y < y; });
    long long startIndex = upper - rows_.begin();

    long long bestCost = std::numeric_limits<long long>::max();
    long long bestRow = -1, bestSite = 0;
    std::size_t bestInterval = 0;
    auto consider = [&](long long index) {
        RowSpace& row = rows_[index];
        long long dy = std::llabs(row.y - desiredY);
        if (dy >= bestCost) return;
        double ideal = (centre.x - widthSites * siteWidth_ / 2.0 - row.x0) / double(siteWidth_);
        for (std::size_t k = 0; k < row.free.size(); ++k) {
            auto [start, end] = row.free[k];
            if (end - start < widthSites) continue;
            long long site = std::llround(ideal);
            site = std::clamp(site, start, end - widthSites);
            long long x = row.x0 + site * siteWidth_ + widthSites * siteWidth_ / 2;
            long long cost = dy + std::llabs(x - centre.x);
            if (cost < bestCost) {
                bestCost = cost;
                bestRow = index;
                bestSite = site;
                bestInterval = k;
            }
        }
    };
    for (long long offset = 0;; ++offset) {
        long long below = startIndex - 1 - offset, above = startIndex + offset;
        bool any = false;
        if (above < static_cast<long long>(rows_.size())) {
            any = true;
            if (std::llabs(rows_[above].y - desiredY) < bestCost) consider(above);
        }
        if (below >= 0) {
            any = true;
            if (std::llabs(rows_[below].y - desiredY) < bestCost) consider(below);
        }
        if (!any) break;
        bool aboveFar = above >= static_cast<long long>(rows_.size()) || std::llabs(rows_[above].y - desiredY) >= bestCost;
        bool belowFar = below < 0 || std::llabs(rows_[below].y - desiredY) >= bestCost;
        if (aboveFar && belowFar) break;
    }
    if (bestRow < 0) return false;

    RowSpace& row = rows_[bestRow];
    auto [start, end] = row.free[bestInterval];
    row.free.erase(row.free.begin() + static_cast<long>(bestInterval));
    if (bestSite + widthSites < end) row.free.insert(row.free.begin() + static_cast<long>(bestInterval), {bestSite + widthSites, end});
    if (start < bestSite) row.free.insert(row.free.begin() + static_cast<long>(bestInterval), {start, bestSite});
    origin = Point{row.x0 + bestSite * siteWidth_, row.y};
    orient = row.orient;
    displacement = bestCost;
    return true;
}

bool FreeSpace::reserve(const Point& origin, int widthSites) {
    for (auto& row : rows_) {
        if (row.y != origin.y) continue;
        if ((origin.x - row.x0) % siteWidth_ != 0) return false;
        long long site = (origin.x - row.x0) / siteWidth_;
        for (std::size_t k = 0; k < row.free.size(); ++k) {
            auto [start, end] = row.free[k];
            if (site < start || site + widthSites > end) continue;
            row.free.erase(row.free.begin() + static_cast<long>(k));
            if (site + widthSites < end) row.free.insert(row.free.begin() + static_cast<long>(k), {site + widthSites, end});
            if (start < site) row.free.insert(row.free.begin() + static_cast<long>(k), {start, site});
            return true;
        }
        return false;
    }
    return false;
}

bool FreeSpace::take(const Point& origin, int widthSites) {
    for (auto& row : rows_) {
        if (row.y != origin.y || (origin.x - row.x0) % siteWidth_ != 0) continue;
        long long site = (origin.x - row.x0) / siteWidth_;
        for (std::size_t k = 0; k < row.free.size(); ++k) {
            auto [start, end] = row.free[k];
            if (site < start || site + widthSites > end) continue;
            row.free.erase(row.free.begin() + static_cast<long>(k));
            if (site + widthSites < end) row.free.insert(row.free.begin() + static_cast<long>(k), {site + widthSites, end});
            if (start < site) row.free.insert(row.free.begin() + static_cast<long>(k), {start, site});
            return true;
        }
    }
    return false;
}

}  // namespace kcts
