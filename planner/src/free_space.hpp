#pragma once

#include "problem.hpp"

#include <string>
#include <utility>
#include <vector>

namespace kcts {

// Free legal sites of every row, kept as intervals of sites, which with the row height are Manhattan rectangles.
class FreeSpace {
public:
    explicit FreeSpace(const Problem& problem);

    // Takes the free position nearest a desired cell centre. Returns false when no row has room.
    bool place(const Point& centre, int widthSites, Point& origin, std::string& orient, long long& displacement);

    // Takes a given position if it is free. Returns false otherwise.
    bool reserve(const Point& origin, int widthSites);
    // The same, looking in every row at the position's height. reserve looks only in the first, so where rows are
    // split around a macro it can refuse a free site.
    bool take(const Point& origin, int widthSites);

private:
    struct RowSpace {
        long long y = 0;
        long long x0 = 0;
        std::string orient;
        std::vector<std::pair<long long, long long>> free;
    };
    long long siteWidth_ = 0, siteHeight_ = 0;
    std::vector<RowSpace> rows_;
};

}  // namespace kcts
