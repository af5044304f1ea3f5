#include "json_writer.hpp"

#include <cmath>
#include <cstdio>

namespace kcts {

void JsonWriter::newline() {
    stream_ << "\n" << std::string(2 * first_.size(), ' ');
}

void JsonWriter::separator() {
    if (afterKey_) {
        afterKey_ = false;
        return;
    }
    if (!first_.empty()) {
        if (!first_.back()) stream_ << ",";
        first_.back() = false;
        newline();
    }
}

void JsonWriter::beginObject() {
    separator();
    stream_ << "{";
    first_.push_back(true);
    isArray_.push_back(false);
}

void JsonWriter::endObject() {
    bool empty = first_.back();
    first_.pop_back();
    isArray_.pop_back();
    if (!empty) newline();
    stream_ << "}";
}

void JsonWriter::beginArray() {
    separator();
    stream_ << "[";
    first_.push_back(true);
    isArray_.push_back(true);
}

void JsonWriter::endArray() {
    bool empty = first_.back();
    first_.pop_back();
    isArray_.pop_back();
    if (!empty) newline();
    stream_ << "]";
}

void JsonWriter::key(const std::string& name) {
    separator();
    stream_ << escape(name) << ": ";
    afterKey_ = true;
}

void JsonWriter::value(const std::string& text) {
    separator();
    stream_ << escape(text);
}

void JsonWriter::value(double number) {
    separator();
    if (!std::isfinite(number)) {
        stream_ << "null";
        return;
    }
    double rounded = std::round(number * 1000.0) / 1000.0;
    if (rounded == 0.0) rounded = 0.0;
    char buffer[64];
    std::snprintf(buffer, sizeof buffer, "%.3f", rounded);
    std::string text = buffer;
    while (!text.empty() && text.back() == '0') text.pop_back();
    if (!text.empty() && text.back() == '.') text.pop_back();
    stream_ << text;
}

void JsonWriter::value(long long number) {
    separator();
    stream_ << number;
}

void JsonWriter::value(bool flag) {
    separator();
    stream_ << (flag ? "true" : "false");
}

void JsonWriter::point(long long x, long long y) {
    separator();
    stream_ << "[" << x << ", " << y << "]";
}

std::string JsonWriter::escape(const std::string& text) {
    std::string result = "\"";
    for (char c : text) {
        switch (c) {
        case '"': result += "\\\""; break;
        case '\\': result += "\\\\"; break;
        case '\n': result += "\\n"; break;
        case '\t': result += "\\t"; break;
        default:
            if (static_cast<unsigned char>(c) < 0x20) {
                char buffer[8];
                std::snprintf(buffer, sizeof buffer, "\\u%04x", c);
                result += buffer;
            } else {
                result += c;
            }
        }
    }
    return result + "\"";
}

}  // namespace kcts
