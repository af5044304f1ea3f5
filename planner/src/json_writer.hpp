#pragma once

#include <sstream>
#include <string>
#include <vector>

namespace kcts {

// Streaming JSON writer with two-space indentation and numbers rounded to a thousandth.
class JsonWriter {
public:
    void beginObject();
    void endObject();
    void beginArray();
    void endArray();
    void key(const std::string& name);
    void value(const std::string& text);
    void value(const char* text) { value(std::string(text)); }
    void value(double number);
    void value(long long number);
    void value(int number) { value(static_cast<long long>(number)); }
    void value(bool flag);
    void point(long long x, long long y);
    std::string text() const { return stream_.str() + "\n"; }

private:
    std::ostringstream stream_;
    std::vector<bool> first_;
    std::vector<bool> isArray_;
    bool afterKey_ = false;
    void separator();
    void newline();
    static std::string escape(const std::string& text);
};

}  // namespace kcts
