#pragma once

#include <boost/json.hpp>

#include <map>
#include <string>
#include <vector>

namespace kcts {

// A value inside an input file together with its key path, so every error can name the offending key.
class JsonNode {
public:
    JsonNode(const boost::json::value* value, std::string file, std::string path)
        : value_(value), file_(std::move(file)), path_(std::move(path)) {}

    const std::string& path() const { return path_; }
    const std::string& file() const { return file_; }
    const boost::json::value& raw() const { return *value_; }

    bool has(const std::string& key) const;
    JsonNode operator[](const std::string& key) const;
    JsonNode at(std::size_t index) const;
    std::size_t size() const;
    std::vector<std::string> keys() const;

    double number() const;
    long long integer() const;
    bool boolean() const;
    std::string text() const;
    bool isNull() const { return value_->is_null(); }
    bool isObject() const { return value_->is_object(); }
    bool isArray() const { return value_->is_array(); }
    bool isString() const { return value_->is_string(); }

    std::vector<double> numbers() const;
    std::vector<long long> integers() const;
    std::vector<std::string> texts() const;
    std::map<std::string, double> numberMap() const;

    [[noreturn]] void error(const std::string& message) const;

private:
    const boost::json::value* value_;
    std::string file_;
    std::string path_;
};

// Parsed document that owns the value tree.
class JsonDocument {
public:
    explicit JsonDocument(const std::string& file);
    JsonNode root() const { return JsonNode(&value_, file_, ""); }
    const std::string& bytes() const { return bytes_; }

    // Refuse an unknown format or a version newer than the reader's own.
    void checkFormat(const std::string& format, int version) const;

private:
    std::string file_;
    std::string bytes_;
    boost::json::value value_;
};

}  // namespace kcts
