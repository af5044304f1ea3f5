#pragma once

#include <stdexcept>
#include <string>

namespace kcts {

// Exit status 1 means no feasible plan, 2 means bad input.
class PlanError : public std::runtime_error {
public:
    PlanError(int code, const std::string& message)
        : std::runtime_error("KCTS-" + std::to_string(code) + ": " + message), code_(code) {}
    int code() const { return code_; }
    int exitStatus() const { return code_ == 20 ? 1 : 2; }

private:
    int code_;
};

[[noreturn]] inline void fail(int code, const std::string& message) { throw PlanError(code, message); }

}  // namespace kcts
