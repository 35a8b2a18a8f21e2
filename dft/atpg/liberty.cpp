// Liberty reader and boolean expression parser
#include "engine.h"

#include <cctype>
#include <fstream>
#include <iostream>
#include <sstream>

namespace atpg {

void fail(const std::string &message) {
    std::cerr << "atpg: error: " << message << "\n";
    std::exit(1);
}

void note(const std::string &message) { std::cerr << "atpg: " << message << "\n"; }

const std::string *LibertyGroup::attribute(const std::string &name) const {
    for (auto &item : attributes)
        if (item.first == name) return &item.second;
    return nullptr;
}

namespace {

struct LibertyLexer {
    std::string text;
    size_t at = 0;
    int line = 1;
    std::string path;

    [[noreturn]] void error(const std::string &what) {
        fail(path + ":" + std::to_string(line) + ": " + what);
    }

    void skip() {
        while (at < text.size()) {
            char c = text[at];
            if (c == '\n') { line++; at++; }
            else if (c == '\\' && at + 1 < text.size() && (text[at + 1] == '\n' || text[at + 1] == '\r')) at++;
            else if (std::isspace(static_cast<unsigned char>(c))) at++;
            else if (c == '/' && at + 1 < text.size() && text[at + 1] == '*') {
                size_t end = text.find("*/", at + 2);
                if (end == std::string::npos) error("unterminated comment");
                for (size_t k = at; k < end; k++) if (text[k] == '\n') line++;
                at = end + 2;
            } else if (c == '/' && at + 1 < text.size() && text[at + 1] == '/') {
                while (at < text.size() && text[at] != '\n') at++;
            } else break;
        }
    }

    // token kinds: 0 end, 1 word, 2 string, 3 punctuation
    int next(std::string &token) {
        skip();
        token.clear();
        if (at >= text.size()) return 0;
        char c = text[at];
        if (c == '"') {
            at++;
            while (at < text.size() && text[at] != '"') {
                if (text[at] == '\\' && at + 1 < text.size() && (text[at + 1] == '\n' || text[at + 1] == '\r')) {
                    at += 2;
                    line++;
                    continue;
                }
                if (text[at] == '\n') line++;
                token += text[at++];
            }
            if (at >= text.size()) error("unterminated string");
            at++;
            return 2;
        }
        if (std::string("(){}:;,").find(c) != std::string::npos) {
            token = c;
            at++;
            return 3;
        }
        int bracket = 0;
        while (at < text.size()) {
            c = text[at];
            if (c == '[') bracket++;
            if (c == ']') bracket--;
            if (std::isspace(static_cast<unsigned char>(c)) || c == '"') break;
            if (std::string("(){};,").find(c) != std::string::npos) break;
            if (c == ':' && bracket == 0) break;
            token += c;
            at++;
        }
        return 1;
    }

    int peek(std::string &token) {
        size_t saved = at;
        int savedLine = line;
        int kind = next(token);
        at = saved;
        line = savedLine;
        return kind;
    }
};

void parseGroupBody(LibertyLexer &lexer, LibertyGroup &group) {
    std::string token;
    while (true) {
        int kind = lexer.next(token);
        if (kind == 0) lexer.error("unexpected end of file in group " + group.type);
        if (kind == 3 && token == "}") return;
        if (kind == 3 && token == ";") continue;
        if (kind != 1) lexer.error("expected a name, found '" + token + "'");
        std::string name = token;
        std::string separator;
        lexer.next(separator);
        if (separator == ":") {
            std::string value, part;
            while (true) {
                int partKind = lexer.next(part);
                if (partKind == 0) lexer.error("unexpected end of file");
                if (partKind == 3 && part == ";") break;
                if (partKind == 3 && part == "}") { lexer.at--; break; }
                if (!value.empty()) value += " ";
                value += part;
                std::string ahead;
                int aheadKind = lexer.peek(ahead);
                if (aheadKind == 1 && ahead != ";" && lexer.text[lexer.at] == '\n') break;
            }
            group.attributes.emplace_back(name, value);
        } else if (separator == "(") {
            std::vector<std::string> arguments;
            std::string part;
            while (true) {
                int partKind = lexer.next(part);
                if (partKind == 0) lexer.error("unexpected end of file");
                if (partKind == 3 && part == ")") break;
                if (partKind == 3 && part == ",") continue;
                arguments.push_back(part);
            }
            std::string after;
            int afterKind = lexer.peek(after);
            if (afterKind == 3 && after == "{") {
                lexer.next(after);
                auto child = std::make_unique<LibertyGroup>();
                child->type = name;
                child->arguments = arguments;
                parseGroupBody(lexer, *child);
                group.groups.push_back(std::move(child));
            } else {
                if (afterKind == 3 && after == ";") lexer.next(after);
                group.complexAttributes.emplace_back(name, arguments);
            }
        } else {
            lexer.error("expected ':' or '(' after " + name);
        }
    }
}

}  // namespace

std::unique_ptr<LibertyGroup> parseLiberty(const std::string &path) {
    std::ifstream file(path);
    if (!file) fail("cannot read Liberty file " + path);
    std::stringstream buffer;
    buffer << file.rdbuf();
    LibertyLexer lexer;
    lexer.text = buffer.str();
    lexer.path = path;
    std::string token;
    if (lexer.next(token) != 1 || token != "library") lexer.error("expected 'library'");
    auto root = std::make_unique<LibertyGroup>();
    root->type = "library";
    lexer.next(token);
    if (token != "(") lexer.error("expected '('");
    while (lexer.next(token) != 0 && token != ")") root->arguments.push_back(token);
    lexer.next(token);
    if (token != "{") lexer.error("expected '{'");
    parseGroupBody(lexer, *root);
    return root;
}

// Expressions
ExprPtr makeOp(ExprOp op, std::vector<ExprPtr> operands) {
    auto expr = std::make_shared<Expr>();
    expr->op = op;
    expr->operands = std::move(operands);
    return expr;
}

ExprPtr makeVariable(int index) {
    auto expr = std::make_shared<Expr>();
    expr->op = OpVar;
    expr->variable = index;
    return expr;
}

ExprPtr makeConstant(ExprOp op) {
    auto expr = std::make_shared<Expr>();
    expr->op = op;
    return expr;
}

namespace {

struct ExpressionParser {
    const std::string &text;
    size_t at = 0;

    explicit ExpressionParser(const std::string &source) : text(source) {}

    [[noreturn]] void error(const std::string &what) { fail("expression \"" + text + "\": " + what); }

    void skip() {
        while (at < text.size() && std::isspace(static_cast<unsigned char>(text[at]))) at++;
    }

    bool startsPrimary() {
        skip();
        if (at >= text.size()) return false;
        char c = text[at];
        return c == '(' || c == '!' || std::isalnum(static_cast<unsigned char>(c)) || c == '_' || c == '\\';
    }

    ExprPtr parseOr() {
        std::vector<ExprPtr> terms{parseAnd()};
        while (true) {
            skip();
            if (at < text.size() && (text[at] == '+' || text[at] == '|')) {
                at++;
                terms.push_back(parseAnd());
            } else break;
        }
        return terms.size() == 1 ? terms[0] : makeOp(OpOr, terms);
    }

    ExprPtr parseAnd() {
        std::vector<ExprPtr> factors{parseXor()};
        while (true) {
            skip();
            if (at < text.size() && (text[at] == '*' || text[at] == '&')) {
                at++;
                factors.push_back(parseXor());
            } else if (startsPrimary()) {
                factors.push_back(parseXor());
            } else break;
        }
        return factors.size() == 1 ? factors[0] : makeOp(OpAnd, factors);
    }

    ExprPtr parseXor() {
        ExprPtr left = parseUnary();
        while (true) {
            skip();
            if (at < text.size() && text[at] == '^') {
                at++;
                left = makeOp(OpXor, {left, parseUnary()});
            } else break;
        }
        return left;
    }

    ExprPtr parseUnary() {
        skip();
        if (at >= text.size()) error("unexpected end");
        ExprPtr result;
        if (text[at] == '!') {
            at++;
            result = makeOp(OpNot, {parseUnary()});
        } else if (text[at] == '(') {
            at++;
            result = parseOr();
            skip();
            if (at >= text.size() || text[at] != ')') error("missing ')'");
            at++;
        } else {
            std::string name;
            while (at < text.size() && (std::isalnum(static_cast<unsigned char>(text[at])) || text[at] == '_' ||
                                        text[at] == '[' || text[at] == ']' || text[at] == '.'))
                name += text[at++];
            if (name.empty()) error(std::string("unexpected '") + text[at] + "'");
            if (name == "0") result = makeConstant(OpZero);
            else if (name == "1") result = makeConstant(OpOne);
            else {
                result = makeConstant(OpVar);
                result->name = name;
            }
        }
        while (true) {
            skip();
            if (at < text.size() && text[at] == '\'') {
                at++;
                result = makeOp(OpNot, {result});
            } else break;
        }
        return result;
    }
};

}  // namespace

ExprPtr parseExpression(const std::string &text) {
    ExpressionParser parser(text);
    ExprPtr result = parser.parseOr();
    parser.skip();
    if (parser.at != text.size()) parser.error("trailing text");
    return result;
}

ExprPtr renameVariables(const ExprPtr &expr, const std::map<std::string, ExprPtr> &binding) {
    if (expr->op == OpVar && expr->variable < 0) {
        auto found = binding.find(expr->name);
        if (found == binding.end()) fail("expression names unknown signal " + expr->name);
        return found->second;
    }
    if (expr->operands.empty()) return expr;
    std::vector<ExprPtr> operands;
    for (auto &operand : expr->operands) operands.push_back(renameVariables(operand, binding));
    return makeOp(expr->op, operands);
}

// Library
int Cell::pinIndex(const std::string &pin) const {
    for (size_t i = 0; i < pins.size(); i++)
        if (pins[i].name == pin) return static_cast<int>(i);
    return -1;
}

int Library::find(const std::string &name) const {
    auto found = byName.find(name);
    return found == byName.end() ? -1 : found->second;
}

namespace {

PinDirection directionOf(const std::string &text, const std::string &where) {
    if (text == "input") return PinDirection::Input;
    if (text == "output") return PinDirection::Output;
    if (text == "inout") return PinDirection::Inout;
    if (text == "internal") return PinDirection::Internal;
    fail("unknown pin direction '" + text + "' in " + where);
}

std::string unquote(const std::string &text) {
    if (text.size() >= 2 && text.front() == '"' && text.back() == '"') return text.substr(1, text.size() - 2);
    return text;
}

}  // namespace

void Library::readStandardCells(const std::string &path) {
    auto root = parseLiberty(path);
    for (auto &group : root->groups) {
        if (group->type != "cell") continue;
        if (group->arguments.size() != 1) fail(path + ": cell group without a name");
        Cell cell;
        cell.name = unquote(group->arguments[0]);
        for (auto &child : group->groups) {
            const std::string where = path + ": cell " + cell.name;
            if (child->type == "pin") {
                for (auto &pinName : child->arguments) {
                    CellPin pin;
                    pin.name = unquote(pinName);
                    const std::string *direction = child->attribute("direction");
                    if (!direction) fail(where + ": pin " + pin.name + " has no direction");
                    pin.direction = directionOf(unquote(*direction), where);
                    const std::string *function = child->attribute("function");
                    if (!function) function = child->attribute("state_function");
                    if (function) pin.function = parseExpression(unquote(*function));
                    const std::string *threeState = child->attribute("three_state");
                    if (threeState) pin.threeState = parseExpression(unquote(*threeState));
                    cell.pins.push_back(pin);
                }
            } else if (child->type == "bus" || child->type == "bundle") {
                fail(where + ": bus pins in a standard cell are not supported");
            } else if (child->type == "ff" || child->type == "latch") {
                Sequential &sequential = cell.sequential;
                if (sequential.kind != Sequential::None) fail(where + ": more than one sequential group");
                sequential.kind = child->type == "ff" ? Sequential::FlipFlop : Sequential::Latch;
                if (child->arguments.size() < 2) fail(where + ": " + child->type + " needs two state names");
                sequential.state = unquote(child->arguments[0]);
                sequential.stateInverted = unquote(child->arguments[1]);
                for (auto &item : child->attributes) {
                    std::string value = unquote(item.second);
                    if (item.first == "clocked_on") sequential.clockedOn = parseExpression(value);
                    else if (item.first == "next_state") sequential.nextState = parseExpression(value);
                    else if (item.first == "clear") sequential.clear = parseExpression(value);
                    else if (item.first == "preset") sequential.preset = parseExpression(value);
                    else if (item.first == "enable") sequential.enable = parseExpression(value);
                    else if (item.first == "data_in") sequential.dataIn = parseExpression(value);
                    else if (item.first == "clear_preset_var1" || item.first == "clear_preset_var2") continue;
                    else fail(where + ": unsupported " + child->type + " attribute " + item.first);
                }
                if (sequential.kind == Sequential::FlipFlop && (!sequential.clockedOn || !sequential.nextState))
                    fail(where + ": ff without clocked_on or next_state");
                if (sequential.kind == Sequential::Latch && (!sequential.enable || !sequential.dataIn))
                    fail(where + ": latch without enable or data_in");
                if (child->attribute("clocked_on_also")) fail(where + ": clocked_on_also not supported");
            } else if (child->type == "statetable") {
                Sequential &sequential = cell.sequential;
                if (sequential.kind != Sequential::None) fail(where + ": more than one sequential group");
                sequential.kind = Sequential::StateTable;
                if (child->arguments.size() != 2) fail(where + ": statetable needs inputs and one state");
                std::istringstream inputs(unquote(child->arguments[0]));
                std::string name;
                while (inputs >> name) sequential.tableInputs.push_back(name);
                std::istringstream states(unquote(child->arguments[1]));
                states >> sequential.state;
                if (states >> name) fail(where + ": statetable with more than one state");
                const std::string *table = child->attribute("table");
                if (!table) fail(where + ": statetable without table");
                std::string rows = unquote(*table);
                size_t begin = 0;
                while (begin <= rows.size()) {
                    size_t end = rows.find(',', begin);
                    if (end == std::string::npos) end = rows.size();
                    std::string row = rows.substr(begin, end - begin);
                    if (row.find_first_not_of(" \t\r\n\\") != std::string::npos) sequential.tableRows.push_back(row);
                    begin = end + 1;
                }
            } else if (child->type == "test_cell" || child->type == "leakage_power" || child->type == "pg_pin" ||
                       child->type == "statetable_power") {
                continue;
            } else if (child->type == "ff_bank" || child->type == "latch_bank" || child->type == "model") {
                fail(where + ": unsupported group " + child->type);
            }
        }
        byName[cell.name] = static_cast<int>(cells.size());
        cells.push_back(std::move(cell));
    }
    if (cells.empty()) fail(path + ": no cells");
}

void Library::readMacro(const std::string &path) {
    auto root = parseLiberty(path);
    std::map<std::string, std::pair<int, int>> types;
    for (auto &group : root->groups) {
        if (group->type != "type" || group->arguments.empty()) continue;
        const std::string *from = group->attribute("bit_from");
        const std::string *to = group->attribute("bit_to");
        if (!from || !to) fail(path + ": bus type without bit_from/bit_to");
        types[unquote(group->arguments[0])] = {std::stoi(*from), std::stoi(*to)};
    }
    for (auto &group : root->groups) {
        if (group->type != "cell") continue;
        Cell cell;
        cell.name = unquote(group->arguments.at(0));
        cell.macro = true;
        for (auto &child : group->groups) {
            if (child->type == "pin") {
                const std::string *direction = child->attribute("direction");
                if (!direction) fail(path + ": pin without direction in " + cell.name);
                CellPin pin;
                pin.name = unquote(child->arguments.at(0));
                pin.direction = directionOf(unquote(*direction), path);
                cell.pins.push_back(pin);
            } else if (child->type == "bus") {
                const std::string *direction = child->attribute("direction");
                const std::string *type = child->attribute("bus_type");
                if (!direction || !type) fail(path + ": bus without direction or bus_type in " + cell.name);
                auto found = types.find(unquote(*type));
                if (found == types.end()) fail(path + ": unknown bus type " + *type);
                int from = found->second.first, to = found->second.second;
                int step = from >= to ? -1 : 1;
                for (int bit = from;; bit += step) {
                    CellPin pin;
                    pin.name = unquote(child->arguments.at(0)) + "[" + std::to_string(bit) + "]";
                    pin.direction = directionOf(unquote(*direction), path);
                    cell.pins.push_back(pin);
                    if (bit == to) break;
                }
            }
        }
        if (byName.count(cell.name)) fail("macro " + cell.name + " defined twice");
        byName[cell.name] = static_cast<int>(cells.size());
        cells.push_back(std::move(cell));
    }
}

}  // namespace atpg
