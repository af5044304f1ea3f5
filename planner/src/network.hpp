#pragma once

#include "liberty.hpp"
#include "problem.hpp"

#include <array>
#include <map>
#include <set>
#include <string>
#include <vector>

namespace kcts {

class Libraries {
public:
    void read(const Problem& problem, int threads = 1);
    const LibertyCell& cell(const std::string& corner, const std::string& name) const;
    const LibertyCell* find(const std::string& corner, const std::string& name) const;
    double area(const std::string& name) const;

private:
    std::map<std::string, CornerLibrary> corners_;
};

// Wire capacitance of the shapes that reach each pin, on top of the routed length. The pad nets of the a1 trunk,
// under 2 um long, extracted 0.019 to 0.048 fF a pin (mean 0.028) above the wire figures on their planned length,
// and a weak delay cell gains about 14 ps per fF there.
constexpr double kPinAccessFf = 0.03;

// Wire resistance and capacitance per um at one corner of the layer that carries each direction
struct WireCorner {
    double horizontalResistance = 0.0, horizontalCapacitance = 0.0;
    double verticalResistance = 0.0, verticalCapacitance = 0.0;
    std::string horizontalLayer, verticalLayer;
};

class WireModel {
public:
    explicit WireModel(const Problem& problem);
    const WireCorner& corner(const std::string& name) const { return corners_.at(name); }
    // Resistance of the via stack from a pin's layer to the nearest trunk layer, 0 without via data
    double viaResistance(const std::string& corner, const std::string& pinLayer) const;
    // Layer of standard cell pins: the lowest layer that the vias join
    const std::string& cellPinLayer() const { return cellPinLayer_; }

private:
    std::map<std::string, WireCorner> corners_;
    std::vector<Via> vias_;
    std::set<std::string> trunkLayers_;
    std::string cellPinLayer_;
};

enum class PinRole { Port, CellInput, CellOutput, Sink };

struct NetworkPin {
    std::string name;
    PinRole role = PinRole::CellInput;
    int cell = -1;
    std::string cellPin;
    int sink = -1;
    int net = -1;
};

struct NetworkCell {
    std::string name, master, role;
    bool isNew = false;
    bool moved = false;
    Point location;
    Point origin;
    std::string orient;
    int widthSites = 0;
    std::vector<int> inputs;
    std::vector<int> outputs;
    int tree = -1;
    int edge = -1;
};

struct NetworkNet {
    std::string name;
    bool isNew = true;
    int driver = -1;
    std::vector<int> loads;
    std::vector<int> addedLoads;
    std::vector<Point> route;
    // Distance along the route from the driver to each load, and horizontal and vertical totals, in um.
    std::vector<double> loadDistance;
    double horizontalUm = 0.0, verticalUm = 0.0;
    double lengthUm() const { return horizontalUm + verticalUm; }
};

struct Network {
    std::vector<NetworkPin> pins;
    std::vector<NetworkCell> cells;
    std::vector<NetworkNet> nets;
    std::map<std::string, int> pinIndex;

    int addPin(const std::string& name, PinRole role, int cell, const std::string& cellPin, int sink);
    int findPin(const std::string& name) const;
    Point pinLocation(const Problem& problem, int pin) const;
};

struct PinTiming {
    double arrival[2] = {0.0, 0.0};
    double slew[2] = {0.0, 0.0};
    bool reached[2] = {false, false};
};

struct NetLoadCheck {
    int net = -1;
    double capacitance = 0.0;
    double limit = 0.0;
};

// Arrivals and slews of every pin for one mode and corner, measured from the root edge that causes them.
struct ModeCornerTiming {
    std::string mode, corner;
    std::vector<PinTiming> pins;
    std::vector<NetLoadCheck> overloads;
    double worstSlew = 0.0;
    int worstSlewPin = -1;
};

struct TimingContext {
    const Problem& problem;
    const Libraries& libraries;
    const WireModel& wires;
};

// Which input of a bypass mux passes the clock in a mode, by pin index, or -1 when every reached input passes.
std::vector<int> activeInputs(const TimingContext& context, const Network& network, const Mode& mode);

ModeCornerTiming timeNetwork(const TimingContext& context, const Network& network, const Mode& mode,
                             const std::string& corner);

// Delay of a cell arc into a wire with lumped resistance and capacitance and the input pins at its end, taken at the
// effective capacitance. slew is the table's slew there, pinSlew the slew at the output pin.
struct DriverTiming {
    double delay = 0.0, slew = 0.0, pinSlew = 0.0;
    // Waveform at the pin, a ramp through two poles, where the wire's resistance shapes it
    bool shaped = false;
    double ramp = 0.0;
    std::array<double, 2> poles{}, residues{};
};
DriverTiming driveWire(const TimingArc& arc, Edge outputEdge, double inputSlew, double resistance, double wireCapacitance,
                       double loadCapacitance, double driverVia = 0.0);
// Wire delay from the driver pin and slew at a load with an Elmore delay
void loadTiming(const DriverTiming& drive, double elmore, double& delay, double& slew);

// Wire delay and slew at a load for a driver ramp through an RC time constant.
void rampThroughPole(double driverSlew, double timeConstant, double& delay, double& slew);

}  // namespace kcts
