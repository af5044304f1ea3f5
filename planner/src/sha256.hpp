#pragma once

#include <string>

namespace kcts {

// Lower-case hex SHA-256 of a byte string.
std::string sha256Hex(const std::string& bytes);

}  // namespace kcts
