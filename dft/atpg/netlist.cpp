// Flat structural Verilog reader
#include "engine.h"

#include <cctype>
#include <fstream>
#include <sstream>

namespace atpg {

namespace {

struct Token {
    enum Kind { End, Name, Escaped, Number, Symbol } kind = End;
    std::string text;
    int line = 0;
};

struct VerilogLexer {
    std::string text;
    size_t at = 0;
    int line = 1;
    std::string path;

    [[noreturn]] void error(const std::string &what) { fail(path + ":" + std::to_string(line) + ": " + what); }

    Token next() {
        while (at < text.size()) {
            char c = text[at];
            if (c == '\n') { line++; at++; }
            else if (std::isspace(static_cast<unsigned char>(c))) at++;
            else if (c == '/' && at + 1 < text.size() && text[at + 1] == '/') {
                while (at < text.size() && text[at] != '\n') at++;
            } else if (c == '/' && at + 1 < text.size() && text[at + 1] == '*') {
                size_t end = text.find("*/", at + 2);
                if (end == std::string::npos) error("unterminated comment");
                for (size_t k = at; k < end; k++) if (text[k] == '\n') line++;
                at = end + 2;
            } else if (c == '(' && at + 1 < text.size() && text[at + 1] == '*') {
                size_t end = text.find("*)", at + 2);
                if (end == std::string::npos) error("unterminated attribute");
                for (size_t k = at; k < end; k++) if (text[k] == '\n') line++;
                at = end + 2;
            } else if (c == '`') {
                error("compiler directives are not supported");
            } else break;
        }
        Token token;
        token.line = line;
        if (at >= text.size()) return token;
        char c = text[at];
        if (c == '\\') {
            size_t begin = ++at;
            while (at < text.size() && !std::isspace(static_cast<unsigned char>(text[at]))) at++;
            token.kind = Token::Escaped;
            token.text = text.substr(begin, at - begin);
            return token;
        }
        if (std::isalpha(static_cast<unsigned char>(c)) || c == '_' || c == '$') {
            size_t begin = at;
            while (at < text.size() && (std::isalnum(static_cast<unsigned char>(text[at])) || text[at] == '_' ||
                                        text[at] == '$'))
                at++;
            token.kind = Token::Name;
            token.text = text.substr(begin, at - begin);
            return token;
        }
        if (std::isdigit(static_cast<unsigned char>(c)) || c == '\'') {
            size_t begin = at;
            while (at < text.size() && (std::isalnum(static_cast<unsigned char>(text[at])) || text[at] == '\'' ||
                                        text[at] == '_'))
                at++;
            token.kind = Token::Number;
            token.text = text.substr(begin, at - begin);
            return token;
        }
        token.kind = Token::Symbol;
        token.text = std::string(1, c);
        at++;
        return token;
    }
};

bool simpleIdentifier(const std::string &name) {
    if (name.empty() || !(std::isalpha(static_cast<unsigned char>(name[0])) || name[0] == '_')) return false;
    for (char c : name)
        if (!(std::isalnum(static_cast<unsigned char>(c)) || c == '_' || c == '$')) return false;
    return true;
}

struct Range {
    int msb = 0, lsb = 0;
    bool vector = false;
};

struct VerilogReader {
    VerilogLexer lexer;
    Netlist &netlist;
    const Library &library;
    std::unordered_map<std::string, Range> ranges;
    Token token;

    VerilogReader(Netlist &target, const Library &cells) : netlist(target), library(cells) {}

    void advance() { token = lexer.next(); }

    void expect(const std::string &symbol) {
        if (token.text != symbol || (token.kind != Token::Symbol && token.kind != Token::Name))
            lexer.error("expected '" + symbol + "', found '" + token.text + "'");
        advance();
    }

    std::string identifier() {
        if (token.kind == Token::Name) {
            std::string name = token.text;
            advance();
            return name;
        }
        if (token.kind == Token::Escaped) {
            std::string name = simpleIdentifier(token.text) ? token.text : "\\" + token.text;
            advance();
            return name;
        }
        lexer.error("expected an identifier, found '" + token.text + "'");
    }

    int number() {
        if (token.kind != Token::Number) lexer.error("expected a number");
        int value = std::stoi(token.text);
        advance();
        return value;
    }

    Range range() {
        Range result;
        if (token.kind == Token::Symbol && token.text == "[") {
            advance();
            result.msb = number();
            expect(":");
            result.lsb = number();
            expect("]");
            result.vector = true;
        }
        return result;
    }

    static std::string bitKey(const std::string &name, int bit) { return name + "[" + std::to_string(bit) + "]"; }

    std::vector<std::string> expand(const std::string &name, const Range &range) {
        std::vector<std::string> keys;
        if (!range.vector) {
            keys.push_back(name);
            return keys;
        }
        int step = range.msb >= range.lsb ? -1 : 1;
        for (int bit = range.msb;; bit += step) {
            keys.push_back(bitKey(name, bit));
            if (bit == range.lsb) break;
        }
        return keys;
    }

    // one net key per bit, most significant first
    std::vector<int> expression() {
        std::vector<int> bits;
        if (token.kind == Token::Symbol && token.text == "{") {
            advance();
            while (true) {
                auto part = expression();
                bits.insert(bits.end(), part.begin(), part.end());
                if (token.kind == Token::Symbol && token.text == ",") { advance(); continue; }
                expect("}");
                break;
            }
            return bits;
        }
        if (token.kind == Token::Number) {
            std::string text = token.text;
            advance();
            size_t quote = text.find('\'');
            if (quote == std::string::npos) lexer.error("unsized constant " + text);
            int width = std::stoi(text.substr(0, quote));
            char base = static_cast<char>(std::tolower(static_cast<unsigned char>(text[quote + 1])));
            std::string digits = text.substr(quote + 2);
            std::string binary;
            for (char digit : digits) {
                if (digit == '_') continue;
                int value;
                if (digit == 'x' || digit == 'X' || digit == 'z' || digit == 'Z') lexer.error("X or Z constant " + text);
                if (std::isdigit(static_cast<unsigned char>(digit))) value = digit - '0';
                else value = std::tolower(static_cast<unsigned char>(digit)) - 'a' + 10;
                int bitsPerDigit = base == 'b' ? 1 : base == 'o' ? 3 : base == 'h' ? 4 : 0;
                if (bitsPerDigit == 0) {
                    if (base != 'd') lexer.error("bad constant base " + text);
                    long long decimal = std::stoll(digits);
                    binary.clear();
                    for (int bit = width - 1; bit >= 0; bit--) binary += ((decimal >> bit) & 1) ? '1' : '0';
                    break;
                }
                for (int bit = bitsPerDigit - 1; bit >= 0; bit--) binary += ((value >> bit) & 1) ? '1' : '0';
            }
            while (static_cast<int>(binary.size()) < width) binary = "0" + binary;
            binary = binary.substr(binary.size() - width);
            for (char bit : binary) bits.push_back(netlist.netFor(bit == '1' ? "1'b1" : "1'b0"));
            return bits;
        }
        std::string name = identifier();
        if (token.kind == Token::Symbol && token.text == "[") {
            advance();
            int high = number();
            int low = high;
            if (token.kind == Token::Symbol && token.text == ":") {
                advance();
                low = number();
            }
            expect("]");
            int step = high >= low ? -1 : 1;
            for (int bit = high;; bit += step) {
                bits.push_back(netlist.netFor(bitKey(name, bit)));
                if (bit == low) break;
            }
            return bits;
        }
        auto found = ranges.find(name);
        if (found != ranges.end() && found->second.vector) {
            for (auto &key : expand(name, found->second)) bits.push_back(netlist.netFor(key));
        } else {
            bits.push_back(netlist.netFor(name));
        }
        return bits;
    }

    void statementEnd() { expect(";"); }

    void read(const std::string &path, const std::string &top) {
        std::ifstream file(path);
        if (!file) fail("cannot read netlist " + path);
        std::stringstream buffer;
        buffer << file.rdbuf();
        lexer.text = buffer.str();
        lexer.path = path;
        advance();
        bool found = false;
        while (token.kind != Token::End) {
            if (token.kind == Token::Name && token.text == "module") {
                advance();
                std::string name = identifier();
                if (name == top) {
                    if (found) lexer.error("module " + top + " defined twice");
                    found = true;
                    readModule();
                } else {
                    lexer.error("netlist holds module " + name + " besides the top; only flat netlists are read");
                }
            } else {
                lexer.error("unexpected '" + token.text + "' outside a module");
            }
        }
        if (!found) fail("module " + top + " not found in " + path);
    }

    void readModule() {
        std::vector<std::string> portOrder;
        if (token.kind == Token::Symbol && token.text == "(") {
            advance();
            while (!(token.kind == Token::Symbol && token.text == ")")) {
                if (token.kind == Token::Name && (token.text == "input" || token.text == "output"))
                    lexer.error("ANSI port declarations are not supported");
                portOrder.push_back(identifier());
                if (token.kind == Token::Symbol && token.text == ",") advance();
            }
            advance();
        }
        statementEnd();
        std::vector<std::pair<std::string, std::pair<bool, Range>>> declared;
        while (true) {
            if (token.kind == Token::End) lexer.error("missing endmodule");
            if (token.kind == Token::Name && token.text == "endmodule") {
                advance();
                break;
            }
            if (token.kind == Token::Name && (token.text == "input" || token.text == "output" || token.text == "inout")) {
                std::string direction = token.text;
                if (direction == "inout") lexer.error("inout ports are not supported");
                advance();
                if (token.kind == Token::Name && token.text == "wire") advance();
                Range bits = range();
                while (true) {
                    std::string name = identifier();
                    ranges[name] = bits;
                    declared.push_back({name, {direction == "input", bits}});
                    if (token.kind == Token::Symbol && token.text == ",") { advance(); continue; }
                    break;
                }
                statementEnd();
            } else if (token.kind == Token::Name && (token.text == "wire" || token.text == "tri" ||
                                                     token.text == "supply0" || token.text == "supply1")) {
                if (token.text != "wire") lexer.error(token.text + " nets are not supported");
                advance();
                Range bits = range();
                while (true) {
                    std::string name = identifier();
                    if (!ranges.count(name)) ranges[name] = bits;
                    if (token.kind == Token::Symbol && token.text == ",") { advance(); continue; }
                    break;
                }
                statementEnd();
            } else if (token.kind == Token::Name && token.text == "assign") {
                advance();
                auto left = expression();
                expect("=");
                auto right = expression();
                statementEnd();
                if (left.size() != right.size()) lexer.error("assign with different widths");
                for (size_t i = 0; i < left.size(); i++) assigns.push_back({left[i], right[i]});
            } else if (token.kind == Token::Name || token.kind == Token::Escaped) {
                std::string cellName = token.text;
                advance();
                int cell = library.find(cellName);
                if (cell < 0) lexer.error("cell " + cellName + " is in no Liberty file read");
                if (token.kind == Token::Symbol && token.text == "#") lexer.error("parameters are not supported");
                Instance instance;
                std::string name = identifier();
                instance.name = name[0] == '\\' ? name.substr(1) : name;
                instance.cell = cell;
                const Cell &model = library.cells[cell];
                instance.pinNets.assign(model.pins.size(), -1);
                expect("(");
                while (!(token.kind == Token::Symbol && token.text == ")")) {
                    if (!(token.kind == Token::Symbol && token.text == ".")) lexer.error("only named connections are read");
                    advance();
                    std::string pin = identifier();
                    expect("(");
                    std::vector<int> bits;
                    if (!(token.kind == Token::Symbol && token.text == ")")) bits = expression();
                    expect(")");
                    int index = model.pinIndex(pin);
                    if (index >= 0) {
                        if (bits.size() > 1) lexer.error("pin " + pin + " of " + cellName + " takes one bit");
                        if (!bits.empty()) instance.pinNets[index] = bits[0];
                    } else {
                        int first = model.pinIndex(pin + "[0]");
                        if (first < 0) first = -1;
                        std::vector<int> bitPins;
                        for (size_t k = 0; k < model.pins.size(); k++) {
                            const std::string &candidate = model.pins[k].name;
                            if (candidate.size() > pin.size() && candidate.compare(0, pin.size() + 1, pin + "[") == 0)
                                bitPins.push_back(static_cast<int>(k));
                        }
                        if (bitPins.empty()) lexer.error("cell " + cellName + " has no pin " + pin);
                        if (!bits.empty() && bits.size() != bitPins.size())
                            lexer.error("bus " + pin + " of " + cellName + " is connected with the wrong width");
                        for (size_t k = 0; k < bits.size(); k++) instance.pinNets[bitPins[k]] = bits[k];
                    }
                    if (token.kind == Token::Symbol && token.text == ",") advance();
                }
                advance();
                statementEnd();
                netlist.instances.push_back(std::move(instance));
            } else {
                lexer.error("unexpected '" + token.text + "'");
            }
        }
        for (auto &name : portOrder) {
            bool seen = false;
            for (auto &item : declared)
                if (item.first == name) seen = true;
            if (!seen) fail("port " + name + " has no direction");
        }
        for (auto &item : declared) {
            for (auto &key : expand(item.first, item.second.second)) {
                Port port;
                port.name = key;
                port.input = item.second.first;
                port.net = netlist.netFor(key);
                netlist.portByName[key] = static_cast<int>(netlist.ports.size());
                netlist.ports.push_back(port);
            }
        }
    }

    std::vector<std::pair<int, int>> assigns;
};

}  // namespace

int Netlist::netFor(const std::string &key) {
    auto found = netByKey.find(key);
    if (found != netByKey.end()) return found->second;
    Net net;
    net.name = key[0] == '\\' ? key.substr(1) : key;
    if (key == "1'b0") net.constant = 0;
    if (key == "1'b1") net.constant = 1;
    int index = static_cast<int>(nets.size());
    nets.push_back(net);
    netByKey[key] = index;
    return index;
}

void Netlist::read(const std::string &path, const std::string &topName, const Library &library) {
    top = topName;
    VerilogReader reader(*this, library);
    reader.read(path, topName);

    // assign statements merge the left net into the right one
    std::vector<int> alias(nets.size());
    for (size_t i = 0; i < nets.size(); i++) alias[i] = static_cast<int>(i);
    auto resolve = [&](int net) {
        while (alias[net] != net) net = alias[net];
        return net;
    };
    std::vector<bool> assignedPortNet(nets.size(), false);
    for (auto &item : reader.assigns) {
        int left = resolve(item.first), right = resolve(item.second);
        if (left == right) continue;
        bool leftPort = false;
        for (auto &port : ports)
            if (resolve(port.net) == left && !port.input) leftPort = true;
        if (leftPort) {
            // merge into the output port's net, so that the port keeps its name
            alias[right] = left;
        } else {
            alias[left] = right;
        }
    }
    for (auto &port : ports) port.net = resolve(port.net);
    for (auto &instance : instances)
        for (auto &net : instance.pinNets)
            if (net >= 0) net = resolve(net);

    // drivers and loads
    for (size_t p = 0; p < ports.size(); p++) {
        Net &net = nets[ports[p].net];
        if (ports[p].input) {
            if (net.driverPort >= 0) fail("net " + net.name + " driven by two ports");
            net.driverPort = static_cast<int>(p);
        } else {
            net.loadPorts.push_back(static_cast<int>(p));
        }
    }
    for (size_t i = 0; i < instances.size(); i++) {
        const Cell &cell = library.cells[instances[i].cell];
        for (size_t k = 0; k < cell.pins.size(); k++) {
            int netIndex = instances[i].pinNets[k];
            if (netIndex < 0) continue;
            Net &net = nets[netIndex];
            if (cell.pins[k].direction == PinDirection::Output) {
                if (net.driverInstance >= 0 || net.driverPort >= 0 || net.constant >= 0)
                    fail("net " + net.name + " has more than one driver (" + instances[i].name + "/" + cell.pins[k].name + ")");
                net.driverInstance = static_cast<int>(i);
                net.driverPin = static_cast<int>(k);
            } else if (cell.pins[k].direction == PinDirection::Input) {
                net.loads.emplace_back(static_cast<int>(i), static_cast<int>(k));
            } else {
                fail("instance " + instances[i].name + " uses inout pin " + cell.pins[k].name);
            }
        }
    }
}

}  // namespace atpg
