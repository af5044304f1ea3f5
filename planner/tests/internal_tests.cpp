#include "channel_graph.hpp"
#include "free_space.hpp"
#include "linear_program.hpp"
#include "liberty.hpp"
#include "network.hpp"
#include "sha256.hpp"
#include "targets.hpp"
#include "trunk.hpp"

#include <cmath>
#include <cstdlib>
#include <exception>
#include <fstream>
#include <iostream>
#include <string>

namespace {

int failures = 0;

void check(bool condition, const std::string& what) {
    if (!condition) {
        std::cerr << "FAIL " << what << "\n";
        ++failures;
    } else {
        std::cout << "pass " << what << "\n";
    }
}

bool near(double a, double b, double tolerance) { return std::fabs(a - b) <= tolerance; }

void testDigest() {
    check(kcts::sha256Hex("abc") == "ba7816bf8f01cfea414140de5dae2223b00361a396177a9cb410ff61f20015ad", "SHA-256 of abc");
    check(kcts::sha256Hex("") == "e3b0c44298fc1c149afbf4c8996fb92427ae41e4649b934ca495991b7852b855", "SHA-256 of nothing");
    std::string long_text(1000, 'a');
    check(kcts::sha256Hex(long_text) == "41edece42d63e8d9bf515a9ba6932e1c20cbc9f5a5d134645adb5db1b9737ea3",
          "SHA-256 over several blocks");
}

void testLinearProgram() {
    // minimise -x - y with x + 2y <= 4, 3x + y <= 6, x, y >= 0: optimum at (1.6, 1.2)
    kcts::LinearProgram program;
    int x = program.addVariable(-1.0), y = program.addVariable(-1.0);
    program.addConstraint({{x, 1.0}, {y, 2.0}}, kcts::LinearProgram::Sense::LessEqual, 4.0);
    program.addConstraint({{x, 3.0}, {y, 1.0}}, kcts::LinearProgram::Sense::LessEqual, 6.0);
    std::vector<double> values;
    double objective = 0.0;
    check(program.solve(values, objective) && near(values[x], 1.6, 1e-6) && near(values[y], 1.2, 1e-6),
          "linear programme with two rows");

    // Equality, a lower bound and a row that needs phase one
    kcts::LinearProgram second;
    int a = second.addVariable(1.0, 2.0), b = second.addVariable(2.0);
    second.addConstraint({{a, 1.0}, {b, 1.0}}, kcts::LinearProgram::Sense::GreaterEqual, 5.0);
    second.addConstraint({{a, 1.0}, {b, -1.0}}, kcts::LinearProgram::Sense::Equal, 1.0);
    check(second.solve(values, objective) && near(values[a], 3.0, 1e-6) && near(values[b], 2.0, 1e-6),
          "linear programme with an equality and a lower bound");

    kcts::LinearProgram infeasible;
    int z = infeasible.addVariable(1.0, 0.0, 1.0);
    infeasible.addConstraint({{z, 1.0}}, kcts::LinearProgram::Sense::GreaterEqual, 2.0);
    check(!infeasible.solve(values, objective), "infeasible programme is refused");
}

void testFloor() {
    // Loop pipeline, coder, merge with windows per pin pair: a floor of 70/3 ps, where aligning means gives 30 ps.
    auto bound = [](int from, int to, double launchLow, double launchHigh, double captureLow, double captureHigh) {
        kcts::SinkPairBounds item;
        item.fromSink = from;
        item.toSink = to;
        item.upper = -captureHigh + launchLow;
        item.lower = captureLow - launchHigh;
        return item;
    };
    std::vector<kcts::SinkPairBounds> bounds = {bound(0, 1, 180, 190, 150, 160), bound(1, 2, 190, 200, 170, 180),
                                               bound(2, 0, 170, 180, 180, 190)};
    std::vector<double> arrivals;
    double floor = kcts::Targets::floor(bounds, 3, &arrivals);
    check(near(floor, 70.0 / 3.0, 1e-3), "floor of the pipeline, coder and merge loop is 23.3 ps");
    check(kcts::Targets::feasible(bounds, 3, floor + 1e-3, nullptr) && !kcts::Targets::feasible(bounds, 3, floor - 0.01, nullptr),
          "the floor is the smallest feasible bound");
}

void testRamp() {
    double delay = 0.0, slew = 0.0;
    kcts::rampThroughPole(20.0, 0.0, delay, slew);
    check(near(delay, 0.0, 1e-9) && near(slew, 20.0, 1e-9), "ramp through no wire keeps its slew");
    kcts::rampThroughPole(0.01, 10.0, delay, slew);
    check(near(delay, 10.0 * std::log(2.0), 0.05) && near(slew, 10.0 * std::log(9.0), 0.1),
          "step through one pole gives ln 2 and ln 9 time constants");
}

// The kit's Liberty file of one corner, or a failed check
bool readKit(kcts::CornerLibrary& library, const char* file) {
    try {
        library.read(file);
        return true;
    } catch (const std::exception& error) {
        check(false, std::string("kit Liberty is readable: ") + error.what());
        return false;
    }
}

void testLiberty(const char* file) {
    kcts::CornerLibrary library;
    if (!readKit(library, file)) return;
    const kcts::LibertyCell* cell = library.cell("BUFx12f_ASAP7_75t_R");
    check(cell != nullptr, "kit Liberty holds BUFx12f");
    if (!cell) return;
    const kcts::TimingArc* arc = cell->arc("A", "Y");
    check(arc != nullptr && arc->sense == kcts::TimingSense::Positive, "buffer arc is positive unate");
    check(cell->area > 0.2 && cell->area < 0.3, "buffer area read although its line has no semicolon");
    check(arc && arc->delay(kcts::Edge::Rise, 20.0, 5.0) > 5.0 && arc->delay(kcts::Edge::Rise, 20.0, 5.0) < 100.0,
          "buffer delay in ps");
}

// A BUFx12f with a 30 ps input edge drives 800 ohm and 7 fF of wire into 2.25 fF. The expected figures are the
// timer's own (OpenSTA 3.1.0, report_dcalc and pin slews) on the pi model that this line reduces to.
void testDriverAgainstTimer(const char* liberty) {
    kcts::CornerLibrary library;
    if (!readKit(library, liberty)) return;
    const kcts::LibertyCell* cell = library.cell("BUFx12f_ASAP7_75t_R");
    if (!cell || !cell->arc("A", "Y")) {
        check(false, "kit Liberty holds the BUFx12f arc");
        return;
    }

    // Pi resistance times far capacitance, 0.49384 kohm and 7.7573 fF
    const double elmore = 3.8308;
    struct Expected {
        kcts::Edge edge;
        double delay, pinSlew, wireDelay, loadSlew;
    };
    const Expected timer[] = {{kcts::Edge::Rise, 30.768, 20.470, 3.638, 22.853}, {kcts::Edge::Fall, 33.298, 18.401, 3.600, 21.012}};
    for (const Expected& expected : timer) {
        kcts::DriverTiming drive = kcts::driveWire(*cell->arc("A", "Y"), expected.edge, 30.0, 800.0, 7.0, 2.25);
        double wireDelay = 0.0, loadSlew = 0.0;
        kcts::loadTiming(drive, elmore, wireDelay, loadSlew);
        check(near(drive.delay, expected.delay, 0.05) && near(drive.pinSlew, expected.pinSlew, 0.1) &&
                  near(wireDelay, expected.wireDelay, 0.05) && near(loadSlew, expected.loadSlew, 0.1),
              std::string("a buffer's ") + kcts::edgeName(expected.edge) + " edge into a long wire matches the timer");
    }
}

// A cell whose A to Y pair has a conditional arc first and a default arc second. Per edge the later one counts,
// the default on the rising edge and the conditional one on the falling edge. The topology's estimate through a
// clock cell takes the latest of both edges over both arcs.
void testConditionalArcs() {
    const char* file = "conditional_arcs.lib";
    std::ofstream(file) << R"(/* Written by planner-internal-tests */
library (conditional_arcs) {
  time_unit : "1ps";
  capacitive_load_unit (1, ff);
  lu_table_template (delay_2x2) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("10, 20");
    index_2 ("1, 2");
  }
  cell (SELECT_TEST) {
    area : 0.1;
    pin (A) { direction : input; capacitance : 0.5; }
    pin (B) { direction : input; capacitance : 0.5; }
    pin (Y) {
      direction : output;
      timing () {
        related_pin : "A";
        timing_sense : positive_unate;
        when : "B";
        cell_rise (delay_2x2) { values ("10, 10", "10, 10"); }
        rise_transition (delay_2x2) { values ("8, 8", "8, 8"); }
        cell_fall (delay_2x2) { values ("12, 12", "12, 12"); }
        fall_transition (delay_2x2) { values ("8, 8", "8, 8"); }
      }
      timing () {
        related_pin : "A";
        timing_sense : positive_unate;
        cell_rise (delay_2x2) { values ("14, 14", "14, 14"); }
        rise_transition (delay_2x2) { values ("8, 8", "8, 8"); }
        cell_fall (delay_2x2) { values ("11, 11", "11, 11"); }
        fall_transition (delay_2x2) { values ("8, 8", "8, 8"); }
      }
    }
  }
}
)";

    // Port, cell and register on two nets without wire
    kcts::Problem problem;
    problem.corners = {"slow"};
    problem.geometry.layers = {{"M4", "horizontal", {{"slow", 10.0}}, {{"slow", 0.2}}}};
    problem.libertyFiles["slow"] = {file};
    // A trunk finds its slow corner from a buffer candidate, so the test cell stands in for one.
    problem.geometry.core = {0, 0, 10000, 10000};
    problem.geometry.siteWidth = 54;
    problem.geometry.siteHeight = 270;
    problem.candidates = {{"SELECT_TEST", "buffer", "RVT", 2, "A", "Y"}};
    problem.settings.maxTransitionPs = 60.0;
    problem.settings.maxCapacitanceFf = 60.0;
    kcts::Sink sink;
    sink.pin = "u_reg/CLK";
    sink.capacitance = {{"slow", 1.5}};
    problem.sinks = {sink};
    kcts::Mode mode;
    mode.name = "func";
    mode.root = "clk";
    mode.rootSlewPs = 15.0;

    kcts::Network network;
    kcts::NetworkCell cell;
    cell.name = "u_select";
    cell.master = "SELECT_TEST";
    network.cells.push_back(cell);
    int root = network.addPin("clk", kcts::PinRole::Port, -1, "", -1);
    int input = network.addPin("u_select/A", kcts::PinRole::CellInput, 0, "A", -1);
    int output = network.addPin("u_select/Y", kcts::PinRole::CellOutput, 0, "Y", -1);
    int load = network.addPin("u_reg/CLK", kcts::PinRole::Sink, -1, "", 0);
    network.cells[0].inputs = {input};
    network.cells[0].outputs = {output};
    for (auto [driver, receiver] : {std::pair<int, int>{root, input}, std::pair<int, int>{output, load}}) {
        kcts::NetworkNet net;
        net.name = network.pins[driver].name;
        net.driver = driver;
        net.loads = {receiver};
        net.loadDistance = {0.0};
        network.pins[driver].net = network.pins[receiver].net = static_cast<int>(network.nets.size());
        network.nets.push_back(net);
    }

    try {
        kcts::Libraries libraries;
        libraries.read(problem);
        kcts::WireModel wires(problem);
        kcts::ModeCornerTiming timing = kcts::timeNetwork(kcts::TimingContext{problem, libraries, wires}, network, mode, "slow");
        const kcts::PinTiming& from = timing.pins[input];
        const kcts::PinTiming& to = timing.pins[load];
        check(near(to.arrival[0] - from.arrival[0], 14.0, 1e-6) && near(to.arrival[1] - from.arrival[1], 12.0, 1e-6),
              "a pin pair with several arcs takes the latest of them on each edge");

        kcts::ChannelGraph graph(problem, 1.0, 1.0);
        kcts::Trunk trunk(problem, libraries, wires, graph);
        check(near(trunk.nominalDelay("SELECT_TEST", "A", "Y"), 14.0, 1e-6),
              "the topology's delay through a pin pair with several arcs is the latest of them");
    } catch (const std::exception& error) {
        check(false, std::string("conditional arc case times: ") + error.what());
    }
}

void testFreeSpace() {
    // Two rows of 100 sites with a blockage over sites 40 to 59 of the lower row
    kcts::Problem problem;
    problem.dbuPerUm = 1000;
    problem.geometry.siteWidth = 54;
    problem.geometry.siteHeight = 270;
    problem.geometry.rows = {{{0, 0}, "N", 100}, {{0, 270}, "FS", 100}};
    problem.geometry.placementObstacles = {{{40 * 54 + 10, 0, 60 * 54 - 10, 270}, "blockage"}};
    kcts::FreeSpace space(problem);
    kcts::Point origin;
    std::string orient;
    long long displacement = 0;
    bool placed = space.place({50 * 54, 135}, 10, origin, orient, displacement);
    check(placed && origin.y == 270 && orient == "FS", "a cell wanted over the blockage goes to the free row above");
    kcts::Point first = origin;
    placed = space.place({50 * 54, 135}, 10, origin, orient, displacement);
    bool apart = origin.y != first.y || origin.x + 10 * 54 <= first.x || origin.x >= first.x + 10 * 54;
    bool clear = origin.y != 0 || origin.x + 10 * 54 <= 40 * 54 || origin.x >= 60 * 54;
    check(placed && apart && clear, "a second cell overlaps neither the first nor the blockage");
    check(!space.reserve({0, 270}, 200), "a cell wider than its row is refused");
    check(space.reserve({0, 0}, 10) && !space.reserve({5 * 54, 0}, 10), "reserved sites are taken");
}

// A row split around a macro into two rows at the same height, the right-hand one listed first
void testSplitRow() {
    kcts::Problem problem;
    problem.dbuPerUm = 1000;
    problem.geometry.siteWidth = 54;
    problem.geometry.siteHeight = 270;
    problem.geometry.rows = {{{200 * 54, 0}, "N", 100}, {{0, 0}, "N", 100}};
    kcts::FreeSpace space(problem);
    check(space.take({10 * 54, 0}, 5) && space.take({250 * 54, 0}, 5), "a site is taken in either part of a split row");
    check(!space.take({12 * 54, 0}, 5) && !space.take({150 * 54, 0}, 5) && !space.take({20 * 54 + 1, 0}, 5),
          "a taken site, the gap between the parts and a point off the site grid are refused");
}

void testTableExtrapolation() {
    kcts::DelayTable table;
    table.slews = {10, 20};
    table.loads = {1, 2};
    table.values = {10, 20, 30, 40};
    check(near(table.lookup(15, 1.5), 25.0, 1e-9), "table interpolates inside");
    check(near(table.lookup(30, 3), 70.0, 1e-9), "table extrapolates linearly outside");
}

// One register 60 um right of its clock port on a bare core
kcts::Problem portProblem(const char* liberty, bool withPort) {
    kcts::Problem problem;
    problem.dbuPerUm = 1000;
    problem.corners = {"slow"};
    kcts::Geometry& geometry = problem.geometry;
    geometry.die = {0, 0, 100000, 60000};
    geometry.core = {1080, 1080, 98920, 58920};
    geometry.siteWidth = 54;
    geometry.siteHeight = 270;
    for (long long y = 1080; y + 270 <= 58920; y += 270) geometry.rows.push_back({{1080, y}, "N", (98920 - 1080) / 54});
    geometry.layers = {{"M4", "horizontal", {{"slow", 10.2}}, {{"slow", 0.21}}}, {"M5", "vertical", {{"slow", 9.7}}, {{"slow", 0.19}}}};
    problem.libertyFiles["slow"] = {liberty};
    problem.candidates = {{"BUFx4_ASAP7_75t_R", "buffer", "RVT", 7, "A", "Y"}};
    kcts::Mode mode;
    mode.name = "func";
    mode.root = "clk";
    mode.rootSlewPs = 20.0;
    mode.clocks = {{"clk", "clk", "", 500.0, 1, false}};
    problem.modes = {mode};
    problem.clockNets = {{"clk", "clk", {"u_reg/CLK"}}};
    kcts::Sink sink;
    sink.pin = "u_reg/CLK";
    sink.kind = "register";
    sink.instance = "u_reg";
    sink.net = "clk";
    sink.side = "N";
    sink.location = {61000, 30000};
    sink.capacitance = {{"slow", 0.6}};
    sink.modes["func"] = {"clk", "positive"};
    problem.sinks = {sink};
    problem.settings.maxTransitionPs = 60.0;
    problem.settings.maxCapacitanceFf = 60.0;
    problem.settings.entrySlewLowPs = 10.0;
    problem.settings.entrySlewHighPs = 40.0;
    if (withPort) problem.ports = {{"clk", "M4", {0, 30000}}};
    return problem;
}

void testPortLocation(const char* liberty) {
    double arrival[2] = {0.0, 0.0};
    for (int withPort = 0; withPort < 2; ++withPort) {
        kcts::Problem problem = portProblem(liberty, withPort);
        try {
            kcts::Libraries libraries;
            libraries.read(problem);
            kcts::WireModel wires(problem);
            kcts::ChannelGraph graph(problem, 1.0, 1.0);
            kcts::Trunk trunk(problem, libraries, wires, graph);
            trunk.buildTopology();
            trunk.bufferEdges();
            trunk.buildOptions({});
            trunk.realise();
            const kcts::NetworkNet& net = trunk.network.nets[trunk.network.pins[trunk.network.findPin("clk")].net];
            if (withPort)
                check(!net.route.empty() && net.route.front() == problem.ports[0].location && !net.loads.empty() &&
                          net.lengthUm() >= 0.001 * kcts::manhattan(net.route.front(), trunk.network.pinLocation(problem, net.loads[0])) &&
                          net.lengthUm() > 20.0,
                      "the port's net is routed from the port's location");
            else
                check(net.lengthUm() == 0.0, "a port without a location sits at the start of its net");
            kcts::ModeCornerTiming timing = kcts::timeNetwork(trunk.context(), trunk.network, problem.modes[0], "slow");
            arrival[withPort] = timing.pins[trunk.sinkPin(0)].arrival[0];
        } catch (const std::exception& error) {
            check(false, std::string("port case plans: ") + error.what());
            return;
        }
    }
    check(arrival[1] > arrival[0] + 1.0, "the wire from the port's location adds to the register's arrival");
}

void testWireLayers() {
    // M6 is allowed but lies above M4, where the router keeps the horizontal wire.
    kcts::Problem problem;
    problem.corners = {"slow"};
    problem.geometry.layers = {{"M4", "horizontal", {{"slow", 20.3}}, {{"slow", 0.189}}},
                               {"M5", "vertical", {{"slow", 19.3}}, {{"slow", 0.172}}},
                               {"M6", "horizontal", {{"slow", 11.9}}, {{"slow", 0.176}}}};
    kcts::WireModel wires(problem);
    const kcts::WireCorner& wire = wires.corner("slow");
    check(wire.horizontalLayer == "M4" && near(wire.horizontalResistance, 20.3, 1e-9) && near(wire.horizontalCapacitance, 0.189, 1e-9),
          "horizontal wire is timed on M4 with its own R and C");
    check(wire.verticalLayer == "M5" && near(wire.verticalResistance, 19.3, 1e-9) && near(wire.verticalCapacitance, 0.172, 1e-9),
          "vertical wire is timed on M5 with its own R and C");

    problem.geometry.layers = {{"M5", "vertical", {{"slow", 19.3}}, {{"slow", 0.172}}}};
    kcts::WireModel single(problem);
    check(near(single.corner("slow").horizontalResistance, 19.3, 1e-9), "a single vertical layer serves horizontal wire too");
}

void testViaStacks(const char* liberty) {
    kcts::Problem problem = portProblem(liberty, 1);
    problem.geometry.vias = {{"V1", "M1", "M2", {{"slow", 17.0}}}, {"V2", "M2", "M3", {{"slow", 16.0}}},
                             {"V3", "M3", "M4", {{"slow", 15.0}}}, {"V4", "M4", "M5", {{"slow", 12.0}}},
                             {"V5", "M5", "M6", {{"slow", 11.0}}}, {"V6", "M6", "M7", {{"slow", 8.0}}}};
    kcts::WireModel wires(problem);
    check(wires.cellPinLayer() == "M1", "cell pins lie on the lowest layer that the vias join");
    check(near(wires.viaResistance("slow", "M1"), 48.0, 1e-9), "a cell pin climbs V1 to V3 to the trunk");
    check(near(wires.viaResistance("slow", "M5"), 0.0, 1e-9), "a pin on a trunk layer needs no via");
    check(near(wires.viaResistance("slow", "M7"), 19.0, 1e-9), "a pin above the trunk drops to its top layer");

    // The same register behind the stacks arrives later
    double arrival[2] = {0.0, 0.0};
    for (int withVias = 0; withVias < 2; ++withVias) {
        kcts::Problem timed = portProblem(liberty, 1);
        timed.sinks[0].layer = "M1";
        if (withVias) timed.geometry.vias = problem.geometry.vias;
        try {
            kcts::Libraries libraries;
            libraries.read(timed);
            kcts::WireModel timedWires(timed);
            kcts::ChannelGraph graph(timed, 1.0, 1.0);
            kcts::Trunk trunk(timed, libraries, timedWires, graph);
            trunk.buildTopology();
            trunk.bufferEdges();
            trunk.buildOptions({});
            trunk.realise();
            arrival[withVias] = kcts::timeNetwork(trunk.context(), trunk.network, timed.modes[0], "slow").pins[trunk.sinkPin(0)].arrival[0];
        } catch (const std::exception& error) {
            check(false, std::string("via case plans: ") + error.what());
            return;
        }
    }
    check(arrival[1] > arrival[0] + 0.05, "via stacks add to the register's arrival");
}

void testRootSlew(const char* liberty) {
    double arrival[2] = {0.0, 0.0};
    const double slews[2] = {10.0, 40.0};
    for (int k = 0; k < 2; ++k) {
        kcts::Problem problem = portProblem(liberty, 1);
        problem.modes[0].rootSlewPs = slews[k];
        try {
            kcts::Libraries libraries;
            libraries.read(problem);
            kcts::WireModel wires(problem);
            kcts::ChannelGraph graph(problem, 1.0, 1.0);
            kcts::Trunk trunk(problem, libraries, wires, graph);
            trunk.buildTopology();
            trunk.bufferEdges();
            trunk.buildOptions({});
            trunk.realise();
            kcts::ModeCornerTiming timing = kcts::timeNetwork(trunk.context(), trunk.network, problem.modes[0], "slow");
            const kcts::PinTiming& root = timing.pins[trunk.network.findPin("clk")];
            check(root.slew[0] == slews[k] && root.slew[1] == slews[k], "the root carries its mode's slew");
            arrival[k] = timing.pins[trunk.sinkPin(0)].arrival[0];
        } catch (const std::exception& error) {
            check(false, std::string("root slew case plans: ") + error.what());
            return;
        }
    }
    check(arrival[1] > arrival[0] + 1.0, "a slower root edge arrives later at the register");
}

// A pad chain that the menu never builds (BUFx12f is no pad type here) stays on the menu of an edge that holds it,
// as after a netlist drop, and drops off without holding.
void testHeldOption(const char* liberty) {
    for (int hold = 0; hold < 2; ++hold) {
        kcts::Problem problem = portProblem(liberty, 1);
        problem.candidates = {{"BUFx2_ASAP7_75t_R", "buffer", "RVT", 5, "A", "Y"},
                              {"BUFx4_ASAP7_75t_R", "buffer", "RVT", 7, "A", "Y"},
                              {"BUFx12f_ASAP7_75t_R", "buffer", "RVT", 18, "A", "Y"}};
        try {
            kcts::Libraries libraries;
            libraries.read(problem);
            kcts::WireModel wires(problem);
            kcts::ChannelGraph graph(problem, 1.0, 1.0);
            kcts::Trunk trunk(problem, libraries, wires, graph);
            trunk.buildTopology();
            trunk.bufferEdges();
            trunk.holdOptions = hold;
            kcts::TreeNode& leaf = trunk.nodes[0];
            leaf.option = kcts::EdgeOption{};
            leaf.option.pads = {2};
            leaf.option.launch = 1;
            leaf.needsLaunch = true;
            leaf.optionIndex = 0;
            trunk.buildOptions({});
            bool kept = leaf.option.pads.size() == 1 && leaf.option.pads[0] == 2 && leaf.option.launch == 1 &&
                        leaf.options[leaf.optionIndex].pads == leaf.option.pads && leaf.option.delay.size() == 1 &&
                        leaf.option.delay[0] > 0.0;
            if (hold) check(kept, "an edge that holds its option keeps a pad chain that the menu does not build");
            else check(!kept, "without holding, the menu leaves that pad chain off");
        } catch (const std::exception& error) {
            check(false, std::string("held option case plans: ") + error.what());
            return;
        }
    }
}

}  // namespace

int main(int argc, char** argv) {
    testDigest();
    testLinearProgram();
    testFloor();
    testRamp();
    testFreeSpace();
    testSplitRow();
    testTableExtrapolation();
    testWireLayers();
    testConditionalArcs();
    if (argc > 1) {
        testLiberty(argv[1]);
        testDriverAgainstTimer(argv[1]);
        testPortLocation(argv[1]);
        testRootSlew(argv[1]);
        testViaStacks(argv[1]);
        testHeldOption(argv[1]);
    }
    return failures == 0 ? EXIT_SUCCESS : EXIT_FAILURE;
}
