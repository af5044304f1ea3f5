#include "network.hpp"

#include "errors.hpp"

#include <algorithm>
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

// The far capacitance counts as far as it charges within the first 70 % of the driver's ramp. The figure was fitted
// against the timer on the a1 trunk's own RC, where the whole ramp gave strong launches on long wires 3 to 5 ps too
// much output slew and the entries 3 to 9 ps too late.
double effectiveCapacitance(const PiModel& model, double driverSlew) {
    double tau = model.resistance * model.farCapacitance * 1e-3;  // ohm * fF = 1e-3 ps
    double ramp = std::max(0.7 * driverSlew / 0.8, 1e-6);
    if (tau < 1e-9) return model.nearCapacitance + model.farCapacitance;
    double shielding = 1.0 - (tau / ramp) * (1.0 - std::exp(-ramp / tau));
    return model.nearCapacitance + model.farCapacitance * shielding;
}

// Waveform at the driver pin when the driver, a ramp behind a resistance fitted to the table at the effective
// capacitance, charges the pi model. The far capacitance charges late through the wire, which stretches the top of
// the waveform, so the pin slew exceeds the table's slew at the effective capacitance on long wires. Against the
// timer's own effective-capacitance delay calculator on the same RC this brings load slews within a few percent.
void shapePin(const TimingArc& arc, Edge edge, double inputSlew, double ceff, const PiModel& pi, DriverTiming& drive) {
    drive.shaped = false;
    if (pi.farCapacitance < 1e-3 || pi.resistance < 1e-6) return;
    double step = std::max(0.5, 0.1 * ceff);
    double slewSlope = (arc.transition(edge, inputSlew, ceff + step) - arc.transition(edge, inputSlew, std::max(0.0, ceff - step))) /
                       (ceff + step - std::max(0.0, ceff - step));
    // Drive resistance in kohm from the slope of the table's slew, ln 9 time constants for the slew of one pole
    double resistance = std::max(slewSlope, 0.0) / std::log(9.0);
    if (resistance <= 1e-6) return;

    // Ramp length that gives the table's slew into the effective capacitance, by the root-sum-square rule of one pole
    double poleSlew = std::log(9.0) * resistance * ceff;
    double rampSlew = drive.slew > poleSlew ? std::sqrt(drive.slew * drive.slew - poleSlew * poleSlew) : 0.0;

    // Step response at the pin, 1 + k1 exp(l1 t) + k2 exp(l2 t), from the two poles of the driven pi model
    double c1 = std::max(pi.nearCapacitance, 1e-3), c2 = pi.farCapacitance, wire = pi.resistance * 1e-3;  // fF, kohm
    double a11 = -(1.0 / resistance + 1.0 / wire) / c1, a12 = 1.0 / (wire * c1);
    double a21 = 1.0 / (wire * c2), a22 = -1.0 / (wire * c2);
    double trace = a11 + a22, determinant = a11 * a22 - a12 * a21;
    double root = std::sqrt(std::max(trace * trace / 4.0 - determinant, 0.0));
    double l1 = trace / 2.0 + root, l2 = trace / 2.0 - root;
    if (std::fabs(l1 - l2) < 1e-12 || l1 >= 0.0 || l2 >= 0.0) return;
    drive.shaped = true;
    drive.ramp = std::max(rampSlew / 0.8, 1e-6);
    drive.poles = {l1, l2};
    drive.residues = {(1.0 / (resistance * c1) + l2) / (l1 - l2), 0.0};
    drive.residues[1] = -1.0 - drive.residues[0];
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
};

Response pinResponse(const DriverTiming& drive) {
    Response response;
    response.ramp = drive.ramp;
    response.poles = {drive.poles[0], drive.poles[1]};
    response.residues = {drive.residues[0], drive.residues[1]};
    return response;
}

DriverTiming driveModel(const TimingArc& arc, Edge outputEdge, double inputSlew, const PiModel& pi, double total) {
    DriverTiming result;
    double ceff = total;
    double slew = arc.transition(outputEdge, inputSlew, ceff);
    for (int iteration = 0; iteration < 4; ++iteration) {
        ceff = effectiveCapacitance(pi, slew);
        slew = arc.transition(outputEdge, inputSlew, ceff);
    }
    result.slew = slew;
    result.pinSlew = slew;
    result.delay = arc.delay(outputEdge, inputSlew, ceff);
    shapePin(arc, outputEdge, inputSlew, ceff, pi, result);
    if (result.shaped) {
        Response pin = pinResponse(result);
        result.pinSlew = std::max(slew, pin.crossing(0.9) - pin.crossing(0.1));
    }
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
                    const TimingArc* arc = liberty.arc(network.pins[input].cellPin, driver.cellPin);
                    if (!arc) continue;
                    for (int inputEdge = 0; inputEdge < 2; ++inputEdge) {
                        if (!inputTiming.reached[inputEdge]) continue;
                        if (!arc->produces(static_cast<Edge>(inputEdge), outputEdge)) continue;
                        DriverTiming drive = driveModel(*arc, outputEdge, inputTiming.slew[inputEdge], pi, total);
                        double arrival = inputTiming.arrival[inputEdge] + drive.delay;
                        if (arrival > bestArrival) {
                            bestArrival = arrival;
                            bestSlew = drive.pinSlew;
                            chosen = drive;
                        }
                        any = true;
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
