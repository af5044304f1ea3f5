#include "liberty.hpp"

#include "errors.hpp"

#include <zlib.h>

#include <algorithm>
#include <cctype>
#include <cmath>
#include <cstdlib>
#include <memory>
#include <set>
#include <sstream>

namespace kcts {

namespace {

struct Group {
    std::string type;
    std::vector<std::string> arguments;
    std::vector<std::pair<std::string, std::string>> simple;
    std::vector<std::pair<std::string, std::vector<std::string>>> complex;
    std::vector<std::unique_ptr<Group>> groups;

    const std::string* attribute(const std::string& name) const {
        for (const auto& item : simple)
            if (item.first == name) return &item.second;
        return nullptr;
    }
    const std::vector<std::string>* complexAttribute(const std::string& name) const {
        for (const auto& item : complex)
            if (item.first == name) return &item.second;
        return nullptr;
    }
};

// Groups whose contents the planner uses, the rest are skipped.
const std::set<std::string> keptGroups = {"library", "cell", "pin", "timing", "cell_rise", "cell_fall",
                                          "rise_transition", "fall_transition", "lu_table_template"};

class Parser {
public:
    Parser(std::string text, std::string file) : text_(std::move(text)), file_(std::move(file)) {}

    std::unique_ptr<Group> parseLibrary() {
        std::string word = next();
        if (word != "library") error("expected a library group");
        auto library = std::make_unique<Group>();
        library->type = word;
        expect("(");
        library->arguments = arguments();
        expect("{");
        body(*library, true);
        return library;
    }

private:
    std::string text_;
    std::string file_;
    std::size_t position_ = 0;
    int line_ = 1;
    std::string peeked_;
    bool hasPeeked_ = false;
    int tokenLine_ = 1;
    int peekedLine_ = 1;
    int lastLine_ = 1;

    [[noreturn]] void error(const std::string& message) {
        fail(2, file_ + ": line " + std::to_string(line_) + ": " + message);
    }

    void skipSpace() {
        while (position_ < text_.size()) {
            char c = text_[position_];
            if (c == '\n') {
                ++line_;
                ++position_;
            } else if (c == '\\' || std::isspace(static_cast<unsigned char>(c))) {
                ++position_;
            } else if (c == '/' && position_ + 1 < text_.size() && text_[position_ + 1] == '*') {
                std::size_t end = text_.find("*/", position_ + 2);
                if (end == std::string::npos) error("unterminated comment");
                line_ += static_cast<int>(std::count(text_.begin() + position_, text_.begin() + end, '\n'));
                position_ = end + 2;
            } else if (c == '/' && position_ + 1 < text_.size() && text_[position_ + 1] == '/') {
                while (position_ < text_.size() && text_[position_] != '\n') ++position_;
            } else {
                break;
            }
        }
    }

    std::string readToken() {
        skipSpace();
        tokenLine_ = line_;
        if (position_ >= text_.size()) return std::string();
        char c = text_[position_];
        if (c == '"') {
            std::size_t end = position_ + 1;
            std::string value;
            while (end < text_.size() && text_[end] != '"') {
                if (text_[end] == '\\' && end + 1 < text_.size() && text_[end + 1] == '\n') {
                    ++line_;
                    end += 2;
                    continue;
                }
                if (text_[end] == '\n') ++line_;
                value.push_back(text_[end]);
                ++end;
            }
            if (end >= text_.size()) error("unterminated string");
            position_ = end + 1;
            return "\"" + value;
        }
        if (std::string("(){}:;,").find(c) != std::string::npos) {
            ++position_;
            return std::string(1, c);
        }
        std::size_t start = position_;
        while (position_ < text_.size()) {
            char d = text_[position_];
            if (std::isspace(static_cast<unsigned char>(d)) || std::string("(){}:;,\"").find(d) != std::string::npos)
                break;
            if (d == '\\') break;
            ++position_;
        }
        return text_.substr(start, position_ - start);
    }

    std::string next() {
        if (hasPeeked_) {
            hasPeeked_ = false;
            lastLine_ = peekedLine_;
            return peeked_;
        }
        std::string token = readToken();
        lastLine_ = tokenLine_;
        return token;
    }

    const std::string& peek() {
        if (!hasPeeked_) {
            peeked_ = readToken();
            peekedLine_ = tokenLine_;
            hasPeeked_ = true;
        }
        return peeked_;
    }

    void expect(const std::string& token) {
        std::string found = next();
        if (found != token) error("expected '" + token + "' but found '" + found + "'");
    }

    static std::string unquote(const std::string& token) {
        return !token.empty() && token[0] == '"' ? token.substr(1) : token;
    }

    std::vector<std::string> arguments() {
        std::vector<std::string> result;
        while (true) {
            std::string token = next();
            if (token.empty()) error("unexpected end of file in an argument list");
            if (token == ")") break;
            if (token == ",") continue;
            result.push_back(unquote(token));
        }
        return result;
    }

    void skipGroupBody() {
        int depth = 1;
        while (depth > 0) {
            std::string token = next();
            if (token.empty()) error("unexpected end of file in a group");
            if (token == "{") ++depth;
            if (token == "}") --depth;
        }
    }

    void body(Group& group, bool keep) {
        while (true) {
            std::string word = next();
            if (word.empty()) error("unexpected end of file, group " + group.type + " is not closed");
            if (word == "}") return;
            if (word == ";") continue;
            std::string after = next();
            if (after == ":") {
                // Some kit files end a simple attribute at the line end without a semicolon.
                std::string value;
                int line = lastLine_;
                while (true) {
                    const std::string& token = peek();
                    if (token == ";" || token == "}" || token.empty()) break;
                    if (!value.empty() && peekedLine_ != line) break;
                    value += unquote(next());
                    line = lastLine_;
                }
                if (peek() == ";") next();
                if (keep) group.simple.emplace_back(word, value);
            } else if (after == "(") {
                std::vector<std::string> values = arguments();
                if (peek() == "{") {
                    next();
                    bool keepChild = keep && keptGroups.count(word) > 0;
                    if (keepChild) {
                        auto child = std::make_unique<Group>();
                        child->type = word;
                        child->arguments = values;
                        body(*child, true);
                        group.groups.push_back(std::move(child));
                    } else {
                        skipGroupBody();
                    }
                } else {
                    if (peek() == ";") next();
                    if (keep) group.complex.emplace_back(word, values);
                }
            } else {
                error("unexpected '" + after + "' after '" + word + "'");
            }
        }
    }
};

std::string readCompressed(const std::string& file) {
    gzFile handle = gzopen(file.c_str(), "rb");
    if (!handle) fail(1, file + ": cannot read the Liberty file");
    std::string text;
    char buffer[1 << 16];
    while (true) {
        int count = gzread(handle, buffer, sizeof buffer);
        if (count < 0) {
            gzclose(handle);
            fail(1, file + ": cannot decompress the Liberty file");
        }
        if (count == 0) break;
        text.append(buffer, static_cast<std::size_t>(count));
    }
    gzclose(handle);
    return text;
}

std::vector<double> parseList(const std::vector<std::string>& items) {
    std::vector<double> result;
    for (const auto& item : items) {
        std::stringstream stream(item);
        std::string piece;
        while (std::getline(stream, piece, ',')) {
            char* end = nullptr;
            const char* begin = piece.c_str();
            while (*begin == ' ') ++begin;
            if (*begin == '\0') continue;
            double value = std::strtod(begin, &end);
            if (end == begin) continue;
            result.push_back(value);
        }
    }
    return result;
}

double scaleFromUnit(const std::string& unit, const std::map<std::string, double>& scales, double fallback) {
    std::string lower;
    for (char c : unit) lower.push_back(static_cast<char>(std::tolower(static_cast<unsigned char>(c))));
    for (const auto& [suffix, scale] : scales) {
        if (lower.size() >= suffix.size() && lower.compare(lower.size() - suffix.size(), suffix.size(), suffix) == 0) {
            std::string number = lower.substr(0, lower.size() - suffix.size());
            double multiplier = number.empty() ? 1.0 : std::atof(number.c_str());
            return multiplier * scale;
        }
    }
    return fallback;
}

struct Template {
    bool loadFirst = false;
    std::vector<double> index1, index2;
};

double interpolate(const std::vector<double>& axis, double value, std::size_t& low) {
    if (axis.size() < 2) {
        low = 0;
        return 0.0;
    }
    std::size_t upper = std::upper_bound(axis.begin(), axis.end(), value) - axis.begin();
    if (upper == 0) upper = 1;
    if (upper >= axis.size()) upper = axis.size() - 1;
    low = upper - 1;
    double span = axis[upper] - axis[low];
    return span > 0 ? (value - axis[low]) / span : 0.0;
}

}  // namespace

double DelayTable::lookup(double slew, double load) const {
    if (values.empty()) return 0.0;
    std::size_t row = 0, column = 0;
    double rowFraction = interpolate(slews, slew, row);
    double columnFraction = interpolate(loads, load, column);
    std::size_t columns = std::max<std::size_t>(loads.size(), 1);
    auto at = [&](std::size_t r, std::size_t c) {
        r = std::min(r, std::max<std::size_t>(slews.size(), 1) - 1);
        c = std::min(c, columns - 1);
        return values[r * columns + c];
    };
    // Linear extrapolation beyond the table, as the timer does.
    double low = at(row, column) + (at(row, column + 1) - at(row, column)) * columnFraction;
    double high = at(row + 1, column) + (at(row + 1, column + 1) - at(row + 1, column)) * columnFraction;
    if (slews.size() < 2) return low;
    return low + (high - low) * rowFraction;
}

bool TimingArc::produces(Edge inputEdge, Edge outputEdge) const {
    if (type == "rising_edge") return inputEdge == Edge::Rise;
    if (type == "falling_edge") return inputEdge == Edge::Fall;
    if (sense == TimingSense::Positive) return inputEdge == outputEdge;
    if (sense == TimingSense::Negative) return inputEdge != outputEdge;
    return true;
}

double TimingArc::delay(Edge outputEdge, double slew, double load) const {
    return (outputEdge == Edge::Rise ? cellRise : cellFall).lookup(slew, load);
}

double TimingArc::transition(Edge outputEdge, double slew, double load) const {
    return (outputEdge == Edge::Rise ? riseTransition : fallTransition).lookup(slew, load);
}

const LibertyPin* LibertyCell::pin(const std::string& pinName) const {
    auto found = pins.find(pinName);
    return found == pins.end() ? nullptr : &found->second;
}

const TimingArc* LibertyCell::arc(const std::string& fromPin, const std::string& toPin) const {
    for (const auto& item : arcs)
        if (item.fromPin == fromPin && item.toPin == toPin) return &item;
    return nullptr;
}

const LibertyCell* CornerLibrary::cell(const std::string& name) const {
    auto found = cells_.find(name);
    return found == cells_.end() ? nullptr : &found->second;
}

void CornerLibrary::read(const std::string& file) {
    Parser parser(readCompressed(file), file);
    std::unique_ptr<Group> library = parser.parseLibrary();

    // Library units
    double timeScale = 1.0;
    double capacitanceScale = 1.0;
    if (const std::string* unit = library->attribute("time_unit"))
        timeScale = scaleFromUnit(*unit, {{"ps", 1.0}, {"ns", 1000.0}, {"us", 1.0e6}}, -1.0);
    if (timeScale <= 0) fail(2, file + ": unsupported time_unit");
    if (const auto* unit = library->complexAttribute("capacitive_load_unit")) {
        if (unit->size() != 2) fail(2, file + ": malformed capacitive_load_unit");
        double multiplier = std::atof((*unit)[0].c_str());
        std::string name = (*unit)[1];
        for (auto& c : name) c = static_cast<char>(std::tolower(static_cast<unsigned char>(c)));
        if (name == "ff") capacitanceScale = multiplier;
        else if (name == "pf") capacitanceScale = multiplier * 1000.0;
        else fail(2, file + ": unsupported capacitive_load_unit " + name);
    }
    if (const std::string* value = library->attribute("default_max_transition"))
        defaultMaxTransition_ = std::max(defaultMaxTransition_, std::atof(value->c_str()) * timeScale);

    // Table templates
    std::map<std::string, Template> templates;
    for (const auto& group : library->groups) {
        if (group->type != "lu_table_template" || group->arguments.empty()) continue;
        Template entry;
        const std::string* variable1 = group->attribute("variable_1");
        if (variable1 && variable1->find("capacitance") != std::string::npos) entry.loadFirst = true;
        if (const auto* index = group->complexAttribute("index_1")) entry.index1 = parseList(*index);
        if (const auto* index = group->complexAttribute("index_2")) entry.index2 = parseList(*index);
        templates[group->arguments[0]] = entry;
    }

    auto readTable = [&](const Group& group) {
        DelayTable table;
        Template shape;
        if (!group.arguments.empty()) {
            auto found = templates.find(group.arguments[0]);
            if (found != templates.end()) shape = found->second;
        }
        std::vector<double> index1 = shape.index1, index2 = shape.index2;
        if (const auto* index = group.complexAttribute("index_1")) index1 = parseList(*index);
        if (const auto* index = group.complexAttribute("index_2")) index2 = parseList(*index);
        std::vector<double> values;
        if (const auto* list = group.complexAttribute("values")) values = parseList(*list);
        if (values.empty()) return table;

        std::vector<double> slews = shape.loadFirst ? index2 : index1;
        std::vector<double> loads = shape.loadFirst ? index1 : index2;
        if (slews.empty()) slews = {0.0};
        if (loads.empty()) loads = {0.0};
        if (slews.size() * loads.size() != values.size())
            fail(2, file + ": table of " + std::to_string(values.size()) + " values does not match its index");
        table.slews.clear();
        for (double s : slews) table.slews.push_back(s * timeScale);
        for (double l : loads) table.loads.push_back(l * capacitanceScale);
        table.values.assign(values.size(), 0.0);
        for (std::size_t i = 0; i < slews.size(); ++i)
            for (std::size_t j = 0; j < loads.size(); ++j) {
                std::size_t source = shape.loadFirst ? j * slews.size() + i : i * loads.size() + j;
                table.values[i * loads.size() + j] = values[source] * timeScale;
            }
        return table;
    };

    // Cells
    for (const auto& cellGroup : library->groups) {
        if (cellGroup->type != "cell" || cellGroup->arguments.empty()) continue;
        LibertyCell cell;
        cell.name = cellGroup->arguments[0];
        cell.file = file;
        if (const std::string* area = cellGroup->attribute("area")) cell.area = std::atof(area->c_str());
        for (const auto& pinGroup : cellGroup->groups) {
            if (pinGroup->type != "pin") continue;
            for (const auto& pinName : pinGroup->arguments) {
                LibertyPin pin;
                pin.name = pinName;
                if (const std::string* value = pinGroup->attribute("direction")) pin.direction = *value;
                double capacitance = 0.0;
                if (const std::string* value = pinGroup->attribute("capacitance")) capacitance = std::atof(value->c_str());
                pin.riseCapacitance = pin.fallCapacitance = capacitance * capacitanceScale;
                if (const std::string* value = pinGroup->attribute("rise_capacitance"))
                    pin.riseCapacitance = std::atof(value->c_str()) * capacitanceScale;
                if (const std::string* value = pinGroup->attribute("fall_capacitance"))
                    pin.fallCapacitance = std::atof(value->c_str()) * capacitanceScale;
                if (const std::string* value = pinGroup->attribute("max_transition"))
                    pin.maxTransition = std::atof(value->c_str()) * timeScale;
                if (const std::string* value = pinGroup->attribute("max_capacitance"))
                    pin.maxCapacitance = std::atof(value->c_str()) * capacitanceScale;
                cell.pins[pinName] = pin;

                for (const auto& timingGroup : pinGroup->groups) {
                    if (timingGroup->type != "timing") continue;
                    const std::string* related = timingGroup->attribute("related_pin");
                    if (!related) continue;
                    TimingArc arc;
                    arc.toPin = pinName;
                    arc.type = "combinational";
                    if (const std::string* value = timingGroup->attribute("timing_type")) arc.type = *value;
                    if (arc.type != "combinational" && arc.type != "rising_edge" && arc.type != "falling_edge")
                        continue;
                    if (const std::string* value = timingGroup->attribute("timing_sense")) {
                        if (*value == "negative_unate") arc.sense = TimingSense::Negative;
                        else if (*value == "non_unate") arc.sense = TimingSense::NonUnate;
                    }
                    for (const auto& tableGroup : timingGroup->groups) {
                        if (tableGroup->type == "cell_rise") arc.cellRise = readTable(*tableGroup);
                        else if (tableGroup->type == "cell_fall") arc.cellFall = readTable(*tableGroup);
                        else if (tableGroup->type == "rise_transition") arc.riseTransition = readTable(*tableGroup);
                        else if (tableGroup->type == "fall_transition") arc.fallTransition = readTable(*tableGroup);
                    }
                    std::stringstream relatedPins(*related);
                    std::string fromPin;
                    while (relatedPins >> fromPin) {
                        arc.fromPin = fromPin;
                        cell.arcs.push_back(arc);
                    }
                }
            }
        }
        cells_[cell.name] = std::move(cell);
    }
}

}  // namespace kcts
