#include "json_reader.hpp"

#include "errors.hpp"

#include <boost/json/src.hpp>

#include <cmath>
#include <fstream>
#include <sstream>

namespace kcts {

namespace {

std::string joinKey(const std::string& path, const std::string& key) { return path.empty() ? key : path + "." + key; }

}  // namespace

void JsonNode::error(const std::string& message) const {
    fail(2, file_ + ": " + (path_.empty() ? std::string("top level") : path_) + ": " + message);
}

bool JsonNode::has(const std::string& key) const {
    return value_->is_object() && value_->as_object().contains(key);
}

JsonNode JsonNode::operator[](const std::string& key) const {
    if (!value_->is_object()) error("expected an object");
    auto found = value_->as_object().find(key);
    if (found == value_->as_object().end()) fail(2, file_ + ": " + joinKey(path_, key) + ": missing key");
    return JsonNode(&found->value(), file_, joinKey(path_, key));
}

JsonNode JsonNode::at(std::size_t index) const {
    if (!value_->is_array()) error("expected a list");
    const auto& array = value_->as_array();
    if (index >= array.size()) error("list too short");
    return JsonNode(&array[index], file_, path_ + "[" + std::to_string(index) + "]");
}

std::size_t JsonNode::size() const {
    if (value_->is_array()) return value_->as_array().size();
    if (value_->is_object()) return value_->as_object().size();
    error("expected a list or an object");
}

std::vector<std::string> JsonNode::keys() const {
    if (!value_->is_object()) error("expected an object");
    std::vector<std::string> result;
    for (const auto& item : value_->as_object()) result.emplace_back(item.key());
    return result;
}

double JsonNode::number() const {
    if (value_->is_double()) {
        double value = value_->as_double();
        if (!std::isfinite(value)) error("number is not finite");
        return value;
    }
    if (value_->is_int64()) return static_cast<double>(value_->as_int64());
    if (value_->is_uint64()) return static_cast<double>(value_->as_uint64());
    error("expected a number");
}

long long JsonNode::integer() const {
    if (value_->is_int64()) return value_->as_int64();
    if (value_->is_uint64()) return static_cast<long long>(value_->as_uint64());
    if (value_->is_double()) {
        double value = value_->as_double();
        if (std::isfinite(value) && value == std::floor(value)) return static_cast<long long>(value);
    }
    error("expected an integer");
}

bool JsonNode::boolean() const {
    if (value_->is_bool()) return value_->as_bool();
    error("expected true or false");
}

std::string JsonNode::text() const {
    if (value_->is_string()) return std::string(value_->as_string());
    error("expected a string");
}

std::vector<double> JsonNode::numbers() const {
    std::vector<double> result;
    for (std::size_t i = 0; i < size(); ++i) result.push_back(at(i).number());
    return result;
}

std::vector<long long> JsonNode::integers() const {
    std::vector<long long> result;
    for (std::size_t i = 0; i < size(); ++i) result.push_back(at(i).integer());
    return result;
}

std::vector<std::string> JsonNode::texts() const {
    std::vector<std::string> result;
    for (std::size_t i = 0; i < size(); ++i) result.push_back(at(i).text());
    return result;
}

std::map<std::string, double> JsonNode::numberMap() const {
    std::map<std::string, double> result;
    for (const auto& key : keys()) result[key] = (*this)[key].number();
    return result;
}

JsonDocument::JsonDocument(const std::string& file) : file_(file) {
    std::ifstream stream(file, std::ios::binary);
    if (!stream) fail(1, file + ": cannot read the file");
    std::ostringstream buffer;
    buffer << stream.rdbuf();
    bytes_ = buffer.str();

    boost::system::error_code status;
    boost::json::parse_options options;
    options.numbers = boost::json::number_precision::precise;
    value_ = boost::json::parse(bytes_, status, {}, options);
    if (status) fail(2, file + ": malformed JSON (" + status.message() + ")");
}

void JsonDocument::checkFormat(const std::string& format, int version) const {
    JsonNode top = root();
    if (!top.isObject()) top.error("expected an object");
    std::string found = top["format"].text();
    if (found != format) top["format"].error("format " + found + " is not " + format);
    long long fileVersion = top["version"].integer();
    if (fileVersion > version)
        top["version"].error("version " + std::to_string(fileVersion) + " is newer than version " +
                             std::to_string(version) + " that this reader supports");
    if (fileVersion < 1) top["version"].error("version must be at least 1");
}

}  // namespace kcts
