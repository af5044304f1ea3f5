#include "network.hpp"

#include "errors.hpp"

#include <algorithm>
#include <array>
#include <atomic>
#include <cmath>
#include <exception>
#include <functional>
#include <thread>

namespace kcts {

void Libraries::read(const Problem& problem, int threads) {
    // Corners are parsed side by side, and the first error in corner order is raised.
    std::vector<CornerLibrary*> libraryOf;
    for (const auto& corner : problem.corners) libraryOf.push_back(&corners_[corner]);
    std::vector<std::exception_ptr> errors(problem.corners.size());
    std::atomic<std::size_t> next{0};
    auto work = [&]() {
        for (std::size_t c = next++; c < problem.corners.size(); c = next++) try {
                for (const auto& file : problem.libertyFiles.at(problem.corners[c])) libraryOf[c]->read(file);
            } catch (...) {
                errors[c] = std::current_exception();
            }
    };
    std::vector<std::thread> workers;
    for (int t = 1; t < std::min<int>(threads, static_cast<int>(problem.corners.size())); ++t) workers.emplace_back(work);
    work();
    for (auto& worker : workers) worker.join();
    for (const auto& error : errors)
        if (error) std::rethrow_exception(error);

    for (const auto& corner : problem.corners) {
        for (std::size_t i = 0; i < problem.candidates.size(); ++i) {
            const CandidateCell& candidate = problem.candidates[i];
            const LibertyCell* cell = find(corner, candidate.name);
            std::string where = problem.file + ": library.cells[" + std::to_string(i) + "]";
            if (!cell) fail(2, where + ": no cell " + candidate.name + " in the Liberty files of corner " + corner);
            if (!cell->arc(candidate.input, candidate.output))
                fail(2, where + ": cell " + candidate.name + " has no timing arc from " + candidate.input + " to " +
                            candidate.output);
        }
        for (std::size_t i = 0; i < problem.clockCells.size(); ++i) {
            const ClockCell& clockCell = problem.clockCells[i];
            if (!find(corner, clockCell.master))
                fail(2, problem.file + ": clock_cells[" + std::to_string(i) + "].master: no cell " + clockCell.master +
                            " in the Liberty files of corner " + corner);
        }
    }
}

const LibertyCell* Libraries::find(const std::string& corner, const std::string& name) const {
    auto found = corners_.find(corner);
    return found == corners_.end() ? nullptr : found->second.cell(name);
}

const LibertyCell& Libraries::cell(const std::string& corner, const std::string& name) const {
    const LibertyCell* result = find(corner, name);
    if (!result) fail(2, "no Liberty cell " + name + " at corner " + corner);
    return *result;
}

double Libraries::area(const std::string& name) const {
    for (const auto& [corner, library] : corners_)
        if (const LibertyCell* cell = library.cell(name)) return cell->area;
    return 0.0;
}

// The global router keeps a clock net on the lowest layer of each direction that it may use and climbs only where
// that layer is full (on the a1 trunk 1.2 % of the wire left M4 and M5), so each direction is timed on the first
// layer of that direction in the list, which runs bottom up.
WireModel::WireModel(const Problem& problem) {
    for (const auto& corner : problem.corners) {
        WireCorner values;
        const Layer* horizontalLayer = nullptr;
        const Layer* verticalLayer = nullptr;
        for (const auto& layer : problem.geometry.layers) {
            if (layer.direction == "horizontal" && !horizontalLayer) horizontalLayer = &layer;
            if (layer.direction != "horizontal" && !verticalLayer) verticalLayer = &layer;
        }
        if (horizontalLayer) {
            values.horizontalResistance = horizontalLayer->resistancePerUm.at(corner);
            values.horizontalCapacitance = horizontalLayer->capacitancePerUm.at(corner);
            values.horizontalLayer = horizontalLayer->name;
        }
        if (verticalLayer) {
            values.verticalResistance = verticalLayer->resistancePerUm.at(corner);
            values.verticalCapacitance = verticalLayer->capacitancePerUm.at(corner);
            values.verticalLayer = verticalLayer->name;
        }
        // A layer set in one direction only serves both directions.
        if (!horizontalLayer) {
            values.horizontalResistance = values.verticalResistance;
            values.horizontalCapacitance = values.verticalCapacitance;
        }
        if (!verticalLayer) {
            values.verticalResistance = values.horizontalResistance;
            values.verticalCapacitance = values.horizontalCapacitance;
        }
        corners_[corner] = values;
    }

    vias_ = problem.geometry.vias;
    for (const auto& layer : problem.geometry.layers) trunkLayers_.insert(layer.name);
    std::set<std::string> above;
    for (const auto& via : vias_) above.insert(via.above);
    for (const auto& via : vias_)
        if (!above.count(via.below)) cellPinLayer_ = via.below;
}

double WireModel::viaResistance(const std::string& corner, const std::string& pinLayer) const {
    if (pinLayer.empty() || trunkLayers_.count(pinLayer)) return 0.0;
    for (bool upward : {true, false}) {
        double total = 0.0;
        std::string current = pinLayer;
        for (std::size_t step = 0; step <= vias_.size(); ++step) {
            const Via* next = nullptr;
            for (const auto& via : vias_)
                if ((upward ? via.below : via.above) == current) next = &via;
            if (!next) break;
            total += next->resistance.at(corner);
            current = upward ? next->above : next->below;
            if (trunkLayers_.count(current)) return total;
        }
    }
    return 0.0;
}

int Network::addPin(const std::string& name, PinRole role, int cell, const std::string& cellPin, int sink) {
    NetworkPin pin;
    pin.name = name;
    pin.role = role;
    pin.cell = cell;
    pin.cellPin = cellPin;
    pin.sink = sink;
    pins.push_back(pin);
    int index = static_cast<int>(pins.size()) - 1;
    pinIndex[name] = index;
    return index;
}

int Network::findPin(const std::string& name) const {
    auto found = pinIndex.find(name);
    return found == pinIndex.end() ? -1 : found->second;
}

Point Network::pinLocation(const Problem& problem, int pin) const {
    const NetworkPin& item = pins[pin];
    if (item.sink >= 0) return problem.sinks[item.sink].location;
    if (item.role == PinRole::Port)
        if (const ClockPort* port = problem.port(item.name)) return port->location;
    if (item.cell >= 0) return cells[item.cell].location;
    if (item.net >= 0 && !nets[item.net].route.empty()) return nets[item.net].route.front();
    return Point{};
}

void rampThroughPole(double driverSlew, double timeConstant, double& delay, double& slew) {
    // The driver ramp runs from 0 to 100 percent, so its 10-90 slew is 0.8 of its length.
    double ramp = std::max(driverSlew / 0.8, 1e-6);
    if (timeConstant < 1e-6) {
        delay = 0.0;
        slew = driverSlew;
        return;
    }
    double tau = timeConstant;
    auto response = [&](double t) {
        if (t <= 0) return 0.0;
        if (t <= ramp) return (t - tau * (1.0 - std::exp(-t / tau))) / ramp;
        return 1.0 - (tau / ramp) * std::expm1(ramp / tau) * std::exp(-t / tau);
    };
    auto crossing = [&](double level) {
        double low = 0.0, high = ramp + 20.0 * tau;
        for (int i = 0; i < 24; ++i) {
            double middle = 0.5 * (low + high);
            if (response(middle) < level) low = middle;
            else high = middle;
        }
        return 0.5 * (low + high);
    };
    delay = crossing(0.5) - 0.5 * ramp;
    slew = crossing(0.9) - crossing(0.1);
}

std::vector<int> activeInputs(const TimingContext& context, const Network& network, const Mode& mode) {
    std::vector<int> result(network.cells.size(), -1);
    const Problem& problem = context.problem;

    bool dividedMode = false;
    for (const auto& clock : mode.clocks)
        if (mode.division(clock.name) > 1) dividedMode = true;

    for (std::size_t c = 0; c < network.cells.size(); ++c) {
        const NetworkCell& cell = network.cells[c];
        if (cell.role != "bypass_mux") continue;
        const ClockCell* clockCell = problem.clockCell(cell.name);
        bool modeDivided = dividedMode;
        if (clockCell) {
            std::string outputNet;
            for (const auto& pin : clockCell->pins)
                if (pin.direction == "output") outputNet = pin.net;
            bool seen = false, divided = false;
            for (const auto& sink : problem.sinks) {
                if (sink.net != outputNet) continue;
                auto found = sink.modes.find(mode.name);
                if (found == sink.modes.end()) continue;
                seen = true;
                if (mode.division(found->second.clock) > 1) divided = true;
            }
            if (seen) modeDivided = divided;
        }
        int dividedInput = -1, directInput = -1;
        for (int input : cell.inputs) {
            int net = network.pins[input].net;
            if (net < 0) continue;
            int driver = network.nets[net].driver;
            bool fromDivider = false;
            // Follow pad cells back to a divider output.
            for (int depth = 0; driver >= 0 && depth < 64; ++depth) {
                const NetworkPin& driverPin = network.pins[driver];
                if (driverPin.cell < 0) break;
                const NetworkCell& driverCell = network.cells[driverPin.cell];
                if (driverCell.role == "divider") {
                    fromDivider = true;
                    break;
                }
                if (!driverCell.isNew || driverCell.inputs.empty()) break;
                int upstream = network.pins[driverCell.inputs.front()].net;
                driver = upstream >= 0 ? network.nets[upstream].driver : -1;
            }
            if (fromDivider) dividedInput = input;
            else if (directInput < 0) directInput = input;
        }
        result[c] = modeDivided ? dividedInput : directInput;
    }
    return result;
}

namespace {

struct PiModel {
    double nearCapacitance = 0.0, farCapacitance = 0.0, resistance = 0.0;
};

// Reduction of a uniform RC line with a lumped load at its end, behind the via stack at the driver, to a pi model by
// the first three admittance moments.
PiModel reduceLine(double resistance, double capacitance, double load, double driverVia) {
    PiModel model;
    double y1 = capacitance + load;
    double y2 = -resistance * (load * load + load * capacitance + capacitance * capacitance / 3.0);
    double y3 = resistance * resistance *
                (load * load * load + 4.0 / 3.0 * load * load * capacitance + 2.0 / 3.0 * load * capacitance * capacitance +
                 2.0 / 15.0 * capacitance * capacitance * capacitance);
    y3 += -2.0 * driverVia * y1 * y2 + driverVia * driverVia * y1 * y1 * y1;
    y2 -= driverVia * y1 * y1;
    if (resistance + driverVia <= 0 || y3 <= 0) {
        model.nearCapacitance = y1;
        return model;
    }
    model.farCapacitance = y2 * y2 / y3;
    model.nearCapacitance = y1 - model.farCapacitance;
    model.resistance = -y3 * y3 / (y2 * y2 * y2);
    return model;
}

// Time at which a ramp of a length through a system of step response 1 + sum k exp(l t) crosses each level
struct Response {
    double ramp = 1e-6;
    std::vector<double> poles, residues;

    double integral(double t) const {
        if (t <= 0.0) return 0.0;
        double total = t;
        for (std::size_t i = 0; i < poles.size(); ++i) total += residues[i] * std::expm1(poles[i] * t) / poles[i];
        return total;
    }
    double value(double t) const { return (integral(t) - integral(t - ramp)) / ramp; }
    double crossing(double level) const {
        double slowest = 0.0;
        for (double pole : poles) slowest = std::max(slowest, -1.0 / pole);
        double low = 0.0, high = ramp + 20.0 * slowest;
        for (int i = 0; i < 28; ++i) {
            double middle = 0.5 * (low + high);
            if (value(middle) < level) low = middle;
            else high = middle;
        }
        return 0.5 * (low + high);
    }

    // Charge of a unit-slope source by time t, times its resistance
    double charge(double t) const {
        double total = 0.0;
        for (std::size_t i = 0; i < poles.size(); ++i)
            total += residues[i] * (t / poles[i] - std::expm1(poles[i] * t) / (poles[i] * poles[i]));
        return total;
    }
};

Response pinResponse(const DriverTiming& drive) {
    Response response;
    response.ramp = drive.ramp;
    response.poles = {drive.poles[0], drive.poles[1]};
    response.residues = {drive.residues[0], drive.residues[1]};
    return response;
}

// Pin step response behind a source resistance in kohm. Without near capacitance the pin has one pole and a zero,
// and the second term stays empty.
Response piStep(double source, const PiModel& pi) {
    Response response;
    double near = pi.nearCapacitance, far = pi.farCapacitance, wire = pi.resistance * 1e-3;  // fF, kohm
    if (near < 1e-3 * far) {
        double pole = -1.0 / ((source + wire) * far);
        response.poles = {pole, pole};
        response.residues = {-source / (source + wire), 0.0};
        return response;
    }
    double a11 = -(1.0 / source + 1.0 / wire) / near, a12 = 1.0 / (wire * near);
    double a21 = 1.0 / (wire * far), a22 = -1.0 / (wire * far);
    double trace = a11 + a22, determinant = a11 * a22 - a12 * a21;
    double root = std::sqrt(std::max(trace * trace / 4.0 - determinant, 0.0));
    double l1 = trace / 2.0 + root, l2 = trace / 2.0 - root;
    double k1 = (1.0 / (source * near) + l2) / (l1 - l2);
    response.poles = {l1, l2};
    response.residues = {k1, -1.0 - k1};
    return response;
}

// Ramp from time zero through one RC
double rampOnCapacitance(double t, double length, double timeConstant) {
    auto integral = [&](double x) { return x <= 0.0 ? 0.0 : x + timeConstant * std::expm1(-x / timeConstant); };
    return (integral(t) - integral(t - length)) / length;
}

// Source ramp in ps and effective capacitance
struct Source {
    double start = 0.0, length = 0.0, capacitance = 0.0;
};

// The ramp from start, of the given length, into one RC crosses 10 % and 50 % when the table says: two residuals.
void tableCrossings(double delay, double slew, double start, double length, double timeConstant, double* value) {
    value[0] = rampOnCapacitance(delay - 0.5 * slew - start, length, timeConstant) - 0.1;
    value[1] = rampOnCapacitance(delay - start, length, timeConstant) - 0.5;
}

// Newton's method with a numerical Jacobian. A residual outside the model's range fails the solve, as in the timer.
template <std::size_t N, typename Residuals>
bool solveNewton(std::array<double, N>& x, Residuals residuals) {
    for (int iteration = 0; iteration < 50; ++iteration) {
        std::array<double, N> value{};
        if (!residuals(x, value)) return false;

        // Backward differences, so the capacitance may start at the total
        std::array<std::array<double, N + 1>, N> system{};
        for (std::size_t j = 0; j < N; ++j) {
            std::array<double, N> moved = x, shifted{};
            double step = 1e-6 * std::max(std::fabs(x[j]), 1e-3);
            moved[j] -= step;
            if (!residuals(moved, shifted)) return false;
            for (std::size_t i = 0; i < N; ++i) system[i][j] = (value[i] - shifted[i]) / step;
        }
        for (std::size_t i = 0; i < N; ++i) system[i][N] = -value[i];

        // Elimination with partial pivoting
        for (std::size_t column = 0; column < N; ++column) {
            std::size_t pivot = column;
            for (std::size_t row = column + 1; row < N; ++row)
                if (std::fabs(system[row][column]) > std::fabs(system[pivot][column])) pivot = row;
            if (std::fabs(system[pivot][column]) < 1e-300) return false;
            std::swap(system[column], system[pivot]);
            for (std::size_t row = column + 1; row < N; ++row) {
                double factor = system[row][column] / system[column][column];
                for (std::size_t k = column; k <= N; ++k) system[row][k] -= factor * system[column][k];
            }
        }

        // Back substitution
        std::array<double, N> change{};
        for (std::size_t row = N; row-- > 0;) {
            double sum = system[row][N];
            for (std::size_t k = row + 1; k < N; ++k) sum -= system[row][k] * change[k];
            change[row] = sum / system[row][row];
        }

        bool converged = true;
        for (std::size_t j = 0; j < N; ++j) {
            if (std::fabs(change[j]) > 1e-7 * std::max(std::fabs(x[j]), 1e-3)) converged = false;
            x[j] += change[j];
        }
        if (converged) {
            std::array<double, N> check{};
            return residuals(x, check);
        }
    }
    return false;
}

// The driver is a ramp behind its resistance, found as the timer's effective-capacitance calculator finds it (Dartu,
// Menezes and Pileggi, Performance Computation for Precharacterized CMOS Gates with RC Loads, IEEE Transactions on
// CAD, May 1996, equations 12 to 14, with the 10 % point in place of 20 %). Into the effective capacitance the ramp
// crosses 10 % and 50 % when the table says, and it puts as much charge there as into the pi model.
bool solveSource(const TimingArc& arc, Edge edge, double inputSlew, double resistance, const Response& pin, double total,
                 double startCapacitance, Source& source) {
    auto residuals = [&](const std::array<double, 3>& x, std::array<double, 3>& value) {
        double start = x[0], length = x[1], capacitance = x[2];
        if (capacitance <= 0.0 || capacitance > total || length <= 0.0) return false;
        double delay = arc.delay(edge, inputSlew, capacitance), slew = arc.transition(edge, inputSlew, capacitance);
        if (slew <= 0.0) return false;

        // Crossings at the table's times
        double timeConstant = resistance * capacitance;
        tableCrossings(delay, slew, start, length, timeConstant, value.data());

        // The charges are compared over the table's slew, cut at 140 % of the ramp as the timer cuts it.
        double window = std::min(slew / 0.8, 1.4 * length);
        Response lumped;
        lumped.poles = {-1.0 / timeConstant};
        lumped.residues = {-1.0};
        value[2] = (pin.charge(window) - lumped.charge(window)) / (resistance * window * length);
        return true;
    };
    double slew = arc.transition(edge, inputSlew, startCapacitance);
    double length = slew / 0.8;
    double start = arc.delay(edge, inputSlew, startCapacitance) - std::log(2.0) * resistance * startCapacitance - 0.5 * length;
    std::array<double, 3> x{start, length, startCapacitance};
    if (!solveNewton(x, residuals)) return false;
    source = Source{x[0], x[1], x[2]};
    return true;
}

// Source ramp into the far capacitance alone
bool solveFarSource(const TimingArc& arc, Edge edge, double inputSlew, double resistance, double far, Source& source) {
    double delay = arc.delay(edge, inputSlew, far), slew = arc.transition(edge, inputSlew, far);
    double timeConstant = resistance * far;
    auto residuals = [&](const std::array<double, 2>& x, std::array<double, 2>& value) {
        if (x[1] <= 0.0) return false;
        tableCrossings(delay, slew, x[0], x[1], timeConstant, value.data());
        return true;
    };
    double length = slew / 0.8;
    std::array<double, 2> x{delay - std::log(2.0) * timeConstant - 0.5 * length, length};
    if (slew <= 0.0 || !solveNewton(x, residuals)) return false;
    source = Source{x[0], x[1], far};
    return true;
}

// The drive resistance is ln 2 times the table's delay slope over 1 fF at the total load, which is how the timer
// takes it. The slope of the slew table made it 17 % high on a rising buffer output and 4 % low on a falling one,
// so rising loads got slow edges and falling stages ran early against the timer.
DriverTiming driveModel(const TimingArc& arc, Edge outputEdge, double inputSlew, const PiModel& pi, double total) {
    DriverTiming result;
    result.delay = arc.delay(outputEdge, inputSlew, total);
    result.slew = result.pinSlew = arc.transition(outputEdge, inputSlew, total);
    double resistance = std::log(2.0) * std::fabs(arc.delay(outputEdge, inputSlew, total + 1.0) - result.delay);
    double near = pi.nearCapacitance, far = pi.farCapacitance, wire = pi.resistance * 1e-3;  // fF, kohm

    // Lumped load
    if (resistance < 1e-5 || wire < 1e-3 * resistance || far <= 0.0 || far < 1e-3 * near) return result;

    Response pin = piStep(resistance, pi);
    Source source;
    if (near < 1e-3 * far) {
        // No near capacitance
        if (!solveFarSource(arc, outputEdge, inputSlew, resistance, far, source)) return result;
        pin.ramp = source.length;
        result.delay = source.start + pin.crossing(0.5);
        result.slew = arc.transition(outputEdge, inputSlew, far);
        result.pinSlew = pin.crossing(0.9) - pin.crossing(0.1);
    } else {
        // A solve that leaves the load's range starts again from the near capacitance, as in the timer.
        if (!solveSource(arc, outputEdge, inputSlew, resistance, pin, total, total, source) &&
            !solveSource(arc, outputEdge, inputSlew, resistance, pin, total, near, source))
            return result;
        pin.ramp = source.length;
        result.delay = arc.delay(outputEdge, inputSlew, source.capacitance);
        result.slew = arc.transition(outputEdge, inputSlew, source.capacitance);
        result.pinSlew = pin.crossing(0.9) - pin.crossing(0.1);
    }
    result.shaped = true;
    result.ramp = pin.ramp;
    result.poles = {pin.poles[0], pin.poles[1]};
    result.residues = {pin.residues[0], pin.residues[1]};
    return result;
}

}  // namespace

DriverTiming driveWire(const TimingArc& arc, Edge outputEdge, double inputSlew, double resistance, double wireCapacitance,
                       double loadCapacitance, double driverVia) {
    return driveModel(arc, outputEdge, inputSlew, reduceLine(resistance, wireCapacitance, loadCapacitance, driverVia),
                      wireCapacitance + loadCapacitance);
}

void loadTiming(const DriverTiming& drive, double elmore, double& delay, double& slew) {
    double unused = 0.0;
    if (!drive.shaped || elmore < 1e-3) {
        rampThroughPole(drive.slew, elmore, delay, unused);
        rampThroughPole(drive.pinSlew, elmore, unused, slew);
        return;
    }
    // The load sees the pin's waveform through one more pole at its Elmore delay, as the timer's effective
    // capacitance calculator has it, and its delay counts from the pin's own half-way point.
    Response pin = pinResponse(drive);
    Response load = pin;
    double tau = elmore;
    for (double pole : pin.poles)
        if (std::fabs(1.0 + pole * tau) < 1e-9) tau *= 1.0 + 1e-6;
    double pole = -1.0 / tau;
    double tail = -1.0;
    for (std::size_t i = 0; i < pin.poles.size(); ++i) {
        load.residues[i] = pin.residues[i] / (1.0 + pin.poles[i] * tau);
        tail -= load.residues[i];
    }
    load.poles.push_back(pole);
    load.residues.push_back(tail);
    delay = std::max(0.0, load.crossing(0.5) - pin.crossing(0.5));
    slew = std::max(drive.pinSlew, load.crossing(0.9) - load.crossing(0.1));
}

ModeCornerTiming timeNetwork(const TimingContext& context, const Network& network, const Mode& mode,
                             const std::string& corner) {
    ModeCornerTiming result;
    result.mode = mode.name;
    result.corner = corner;
    result.pins.assign(network.pins.size(), PinTiming{});
    const WireCorner& wire = context.wires.corner(corner);
    std::vector<int> active = activeInputs(context, network, mode);

    int root = network.findPin(mode.root);
    if (root < 0) fail(2, context.problem.file + ": modes: root " + mode.root + " is not a clock net driver");
    for (int e = 0; e < 2; ++e) {
        result.pins[root].reached[e] = true;
        result.pins[root].slew[e] = mode.rootSlewPs;
    }

    // Liberty cell of every network cell at this corner
    std::vector<const LibertyCell*> libertyOf(network.cells.size(), nullptr);
    for (std::size_t c = 0; c < network.cells.size(); ++c)
        libertyOf[c] = context.libraries.find(corner, network.cells[c].master);
    auto capacitanceOf = [&](int pin, Edge edge) {
        const NetworkPin& item = network.pins[pin];
        if (item.sink >= 0) return context.problem.sinks[item.sink].capacitance.at(corner);
        if (item.cell >= 0 && item.role == PinRole::CellInput && libertyOf[item.cell])
            if (const LibertyPin* libertyPin = libertyOf[item.cell]->pin(item.cellPin)) return libertyPin->capacitance(edge);
        return 0.0;
    };

    // Layer of a pin: a sink's or port's own, otherwise a standard cell pin
    auto layerOf = [&](int pin) -> std::string {
        const NetworkPin& item = network.pins[pin];
        if (item.sink >= 0) return context.problem.sinks[item.sink].layer;
        if (item.role == PinRole::Port)
            if (const ClockPort* port = context.problem.port(item.name)) return port->layer;
        return context.wires.cellPinLayer();
    };

    std::vector<char> netDone(network.nets.size(), 0);
    std::function<void(int)> driveNet;
    std::function<void(int)> driveCell;

    driveNet = [&](int driverPin) {
        int netIndex = network.pins[driverPin].net;
        if (netIndex < 0 || netDone[netIndex]) return;
        netDone[netIndex] = 1;
        const NetworkNet& net = network.nets[netIndex];
        const NetworkPin& driver = network.pins[driverPin];

        double length = net.lengthUm();
        double resistance = wire.horizontalResistance * net.horizontalUm + wire.verticalResistance * net.verticalUm;
        double wireCapacitance = wire.horizontalCapacitance * net.horizontalUm + wire.verticalCapacitance * net.verticalUm +
                                 kPinAccessFf * (1.0 + static_cast<double>(net.loads.size()));
        double perUmResistance = length > 0 ? resistance / length : 0.0;
        double perUmCapacitance = length > 0 ? wireCapacitance / length : 0.0;
        double driverVia = length > 0 ? context.wires.viaResistance(corner, layerOf(driverPin)) : 0.0;

        for (int e = 0; e < 2; ++e) {
            Edge outputEdge = static_cast<Edge>(e);
            PinTiming& driverTiming = result.pins[driverPin];
            bool cellDriver = driver.cell >= 0 && driver.role == PinRole::CellOutput;
            if (!cellDriver && !driverTiming.reached[e]) continue;

            double loadCapacitance = 0.0;
            std::vector<double> loadCaps;
            for (int load : net.loads) {
                loadCaps.push_back(capacitanceOf(load, outputEdge));
                loadCapacitance += loadCaps.back();
            }
            double total = loadCapacitance + wireCapacitance;

            // Driver delay at the effective capacitance
            // The pin's slew includes the slow top of its waveform, while the wire delay follows the table's ramp.
            double driverSlew = driverTiming.slew[e];
            DriverTiming chosen;
            chosen.slew = chosen.pinSlew = driverSlew;
            if (driver.cell >= 0 && driver.role == PinRole::CellOutput && e == 0) {
                double limit = context.problem.settings.maxCapacitanceFf;
                const LibertyCell& cell = *libertyOf[driver.cell];
                if (const LibertyPin* pin = cell.pin(driver.cellPin))
                    if (pin->maxCapacitance > 0) limit = std::min(limit, pin->maxCapacitance);
                if (total > limit) result.overloads.push_back(NetLoadCheck{netIndex, total, limit});
            }
            if (driver.cell >= 0 && driver.role == PinRole::CellOutput) {
                const NetworkCell& cell = network.cells[driver.cell];
                const LibertyCell& liberty = *libertyOf[driver.cell];
                PiModel pi = reduceLine(resistance, wireCapacitance, loadCapacitance, driverVia);
                double bestArrival = -1e30, bestSlew = 0.0;
                bool any = false;
                int activeInput = active[driver.cell];
                for (int input : cell.inputs) {
                    if (activeInput >= 0 && input != activeInput) continue;
                    const PinTiming& inputTiming = result.pins[input];

                    // The kit's AO22 and OR2 have an arc for each state of the side inputs besides the default one,
                    // and the timer takes the latest. On the bypass mux that is 1 ps (rise) and 2 ps (fall) later
                    // than the first arc.
                    for (const TimingArc& arc : liberty.arcs) {
                        if (arc.fromPin != network.pins[input].cellPin || arc.toPin != driver.cellPin) continue;
                        for (int inputEdge = 0; inputEdge < 2; ++inputEdge) {
                            if (!inputTiming.reached[inputEdge]) continue;
                            if (!arc.produces(static_cast<Edge>(inputEdge), outputEdge)) continue;
                            DriverTiming drive = driveModel(arc, outputEdge, inputTiming.slew[inputEdge], pi, total);
                            double arrival = inputTiming.arrival[inputEdge] + drive.delay;
                            if (arrival > bestArrival) {
                                bestArrival = arrival;
                                bestSlew = drive.pinSlew;
                                chosen = drive;
                            }
                            any = true;
                        }
                    }
                }
                if (!any) continue;
                driverTiming.reached[e] = true;
                driverTiming.arrival[e] = bestArrival;
                driverSlew = bestSlew;
                driverTiming.slew[e] = bestSlew;
            }
            if (driverSlew > result.worstSlew) {
                result.worstSlew = driverSlew;
                result.worstSlewPin = driverPin;
            }

            // Elmore delay at every load along the route
            std::vector<std::size_t> order(net.loads.size());
            for (std::size_t i = 0; i < order.size(); ++i) order[i] = i;
            std::sort(order.begin(), order.end(),
                      [&](std::size_t a, std::size_t b) { return net.loadDistance[a] < net.loadDistance[b]; });
            double position = 0.0, elmore = driverVia * total * 1e-3;
            double beyond = loadCapacitance;
            for (std::size_t k = 0; k < order.size(); ++k) {
                std::size_t index = order[k];
                double target = std::min(net.loadDistance[index], std::max(length, 0.0));
                if (target > position) {
                    double span = target - position;
                    double wireBeyond = perUmCapacitance * (length * span - (target * target - position * position) / 2.0);
                    elmore += perUmResistance * (wireBeyond + beyond * span) * 1e-3;
                    position = target;
                }
                double delay = 0.0, slew = driverSlew;
                int load = net.loads[index];
                double loadVia = length > 0 ? context.wires.viaResistance(corner, layerOf(load)) : 0.0;
                kcts::loadTiming(chosen, elmore + loadVia * loadCaps[index] * 1e-3, delay, slew);
                PinTiming& loadTiming = result.pins[load];
                loadTiming.reached[e] = true;
                loadTiming.arrival[e] = driverTiming.arrival[e] + delay;
                loadTiming.slew[e] = slew;
                if (slew > result.worstSlew) {
                    result.worstSlew = slew;
                    result.worstSlewPin = load;
                }
                beyond -= loadCaps[index];
            }
        }

        for (int load : net.loads) {
            const NetworkPin& pin = network.pins[load];
            if (pin.role == PinRole::CellInput && pin.cell >= 0) {
                int activeInput = active[pin.cell];
                if (activeInput >= 0 && activeInput != load) continue;
                driveCell(pin.cell);
            }
        }
    };

    driveCell = [&](int cellIndex) {
        for (int output : network.cells[cellIndex].outputs) driveNet(output);
    };

    driveNet(root);
    return result;
}

}  // namespace kcts
