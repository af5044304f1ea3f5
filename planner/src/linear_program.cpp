#include "linear_program.hpp"

#include <algorithm>
#include <cmath>

namespace kcts {

int LinearProgram::addVariable(double cost, double lower, double upper) {
    variables_.push_back(Variable{cost, lower, upper});
    return static_cast<int>(variables_.size()) - 1;
}

void LinearProgram::addConstraint(const std::vector<std::pair<int, double>>& terms, Sense sense, double rhs) {
    rows_.push_back(Row{terms, sense, rhs});
}

namespace {

constexpr double epsilon = 1e-9;

class Tableau {
public:
    Tableau(int rows, int columns) : rows_(rows), columns_(columns), data_((rows + 1) * (columns + 1), 0.0) {}
    double& at(int row, int column) { return data_[static_cast<std::size_t>(row) * (columns_ + 1) + column]; }
    double& rhs(int row) { return at(row, columns_); }
    int rows() const { return rows_; }
    int columns() const { return columns_; }

    void pivot(int pivotRow, int pivotColumn) {
        double scale = at(pivotRow, pivotColumn);
        double* pivotData = &at(pivotRow, 0);
        // Only the pivot row's nonzero columns change the other rows.
        nonzero_.clear();
        for (int c = 0; c <= columns_; ++c) {
            if (pivotData[c] == 0.0) continue;
            pivotData[c] /= scale;
            nonzero_.push_back(c);
        }
        for (int r = 0; r <= rows_; ++r) {
            if (r == pivotRow) continue;
            double* rowData = &at(r, 0);
            double factor = rowData[pivotColumn];
            if (factor == 0.0) continue;
            for (int c : nonzero_) rowData[c] -= factor * pivotData[c];
            rowData[pivotColumn] = 0.0;
        }
    }

private:
    int rows_, columns_;
    std::vector<double> data_;
    std::vector<int> nonzero_;
};

// Minimises the objective in the last row over the allowed columns. Returns false when unbounded.
bool runSimplex(Tableau& tableau, std::vector<int>& basis, int allowedColumns) {
    int objectiveRow = tableau.rows();
    int degenerate = 0;
    for (int iteration = 0; iteration < 50000; ++iteration) {
        // Dantzig's rule, falling back to Bland's rule after a run of degenerate pivots to avoid cycling.
        bool bland = degenerate > 50;
        int entering = -1;
        double best = -epsilon;
        for (int c = 0; c < allowedColumns; ++c) {
            double reduced = tableau.at(objectiveRow, c);
            if (reduced < best) {
                entering = c;
                if (bland) break;
                best = reduced;
            }
        }
        if (entering < 0) return true;

        int leaving = -1;
        double bestRatio = 0.0;
        for (int r = 0; r < tableau.rows(); ++r) {
            double coefficient = tableau.at(r, entering);
            if (coefficient <= epsilon) continue;
            double ratio = tableau.rhs(r) / coefficient;
            if (leaving < 0 || ratio < bestRatio - 1e-12 ||
                (std::fabs(ratio - bestRatio) <= 1e-12 && basis[r] < basis[leaving])) {
                leaving = r;
                bestRatio = ratio;
            }
        }
        if (leaving < 0) return false;
        degenerate = bestRatio < 1e-12 ? degenerate + 1 : 0;
        tableau.pivot(leaving, entering);
        basis[leaving] = entering;
    }
    return false;
}

}  // namespace

bool LinearProgram::solve(std::vector<double>& values, double& objective) const {
    int structural = static_cast<int>(variables_.size());

    // Shift lower bounds to zero and turn finite upper bounds into rows. A fixed variable becomes a constant.
    std::vector<char> fixed(structural, 0);
    for (int v = 0; v < structural; ++v) fixed[v] = variables_[v].upper - variables_[v].lower <= 1e-12;
    std::vector<Row> rows = rows_;
    for (auto& row : rows) {
        for (const auto& [variable, coefficient] : row.terms) row.rhs -= coefficient * variables_[variable].lower;
        row.terms.erase(std::remove_if(row.terms.begin(), row.terms.end(), [&](const std::pair<int, double>& term) { return fixed[term.first] != 0; }),
                        row.terms.end());
    }
    for (int v = 0; v < structural; ++v)
        if (std::isfinite(variables_[v].upper) && !fixed[v])
            rows.push_back(Row{{{v, 1.0}}, Sense::LessEqual, variables_[v].upper - variables_[v].lower});
    for (auto& row : rows) {
        if (row.rhs < 0) {
            row.rhs = -row.rhs;
            for (auto& term : row.terms) term.second = -term.second;
            if (row.sense == Sense::LessEqual) row.sense = Sense::GreaterEqual;
            else if (row.sense == Sense::GreaterEqual) row.sense = Sense::LessEqual;
        }
    }
    // Programmes of difference rows are highly degenerate, so every right-hand side is moved by its own tiny
    // amount to keep the simplex from stalling on ties.
    for (std::size_t r = 0; r < rows.size(); ++r) rows[r].rhs += 1e-7 * (1.0 + double((r * 7919) % 1000) / 1000.0);

    int m = static_cast<int>(rows.size());
    int slackCount = 0, artificialCount = 0;
    for (const auto& row : rows) {
        if (row.sense != Sense::Equal) ++slackCount;
        if (row.sense != Sense::LessEqual) ++artificialCount;
    }
    int slackStart = structural, artificialStart = structural + slackCount;
    int columns = structural + slackCount + artificialCount;
    Tableau tableau(m, columns);
    std::vector<int> basis(m, -1);

    int slack = slackStart, artificial = artificialStart;
    for (int r = 0; r < m; ++r) {
        for (const auto& [variable, coefficient] : rows[r].terms) tableau.at(r, variable) += coefficient;
        tableau.rhs(r) = rows[r].rhs;
        if (rows[r].sense == Sense::LessEqual) {
            tableau.at(r, slack) = 1.0;
            basis[r] = slack++;
        } else if (rows[r].sense == Sense::GreaterEqual) {
            tableau.at(r, slack++) = -1.0;
            tableau.at(r, artificial) = 1.0;
            basis[r] = artificial++;
        } else {
            tableau.at(r, artificial) = 1.0;
            basis[r] = artificial++;
        }
    }

    // Phase one: drive the artificial variables out
    if (artificialCount > 0) {
        for (int r = 0; r < m; ++r)
            if (basis[r] >= artificialStart)
                for (int c = 0; c <= columns; ++c)
                    if (c < artificialStart || c == columns) tableau.at(m, c) -= tableau.at(r, c);
        if (!runSimplex(tableau, basis, artificialStart)) return false;
        if (-tableau.rhs(m) > 1e-6 * std::max(1.0, static_cast<double>(m))) return false;
        for (int r = 0; r < m; ++r) {
            if (basis[r] < artificialStart) continue;
            for (int c = 0; c < artificialStart; ++c)
                if (std::fabs(tableau.at(r, c)) > 1e-9) {
                    tableau.pivot(r, c);
                    basis[r] = c;
                    break;
                }
        }
    }

    // Phase two: the real objective
    for (int c = 0; c <= columns; ++c) tableau.at(m, c) = 0.0;
    for (int v = 0; v < structural; ++v) tableau.at(m, v) = fixed[v] ? 0.0 : variables_[v].cost;
    for (int r = 0; r < m; ++r) {
        int b = basis[r];
        if (b < structural && !fixed[b] && variables_[b].cost != 0.0) {
            double cost = variables_[b].cost;
            for (int c = 0; c <= columns; ++c) tableau.at(m, c) -= cost * tableau.at(r, c);
        }
    }
    if (!runSimplex(tableau, basis, artificialStart)) return false;

    values.assign(structural, 0.0);
    for (int r = 0; r < m; ++r)
        if (basis[r] < structural && !fixed[basis[r]]) values[basis[r]] = tableau.rhs(r);
    objective = 0.0;
    for (int v = 0; v < structural; ++v) {
        values[v] += variables_[v].lower;
        objective += variables_[v].cost * values[v];
    }
    return true;
}

}  // namespace kcts
