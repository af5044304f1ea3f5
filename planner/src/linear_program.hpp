#pragma once

#include <limits>
#include <utility>
#include <vector>

namespace kcts {

// Small dense linear programme, minimised by a two-phase tableau simplex.
class LinearProgram {
public:
    enum class Sense { LessEqual, GreaterEqual, Equal };
    static constexpr double infinity = std::numeric_limits<double>::infinity();

    int addVariable(double cost, double lower = 0.0, double upper = infinity);
    void addConstraint(const std::vector<std::pair<int, double>>& terms, Sense sense, double rhs);
    void setCost(int variable, double cost) { variables_[variable].cost = cost; }
    int variables() const { return static_cast<int>(variables_.size()); }
    int constraints() const { return static_cast<int>(rows_.size()); }

    // False when the programme is infeasible or unbounded.
    bool solve(std::vector<double>& values, double& objective) const;

private:
    struct Variable {
        double cost = 0.0, lower = 0.0, upper = infinity;
    };
    struct Row {
        std::vector<std::pair<int, double>> terms;
        Sense sense = Sense::LessEqual;
        double rhs = 0.0;
    };
    std::vector<Variable> variables_;
    std::vector<Row> rows_;
};

}  // namespace kcts
