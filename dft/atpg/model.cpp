// Capture frame model, compiled cell functions and scan chains
#include "engine.h"

#include <algorithm>
#include <functional>
#include <set>
#include <sstream>

namespace atpg {

// Function compilation
namespace {

struct Compiler {
    Function &function;
    int constants;
    std::map<std::string, int> cache;

    Compiler(Function &target, int inputs) : function(target), constants(inputs) {}

    int emit(uint8_t code, int a, int b) {
        std::string key = std::to_string(code) + ":" + std::to_string(a) + ":" + std::to_string(b);
        auto found = cache.find(key);
        if (found != cache.end()) return found->second;
        function.steps.push_back({code, static_cast<uint16_t>(a), static_cast<uint16_t>(b)});
        int reg = constants + 3 + static_cast<int>(function.steps.size()) - 1;
        cache[key] = reg;
        return reg;
    }

    int compile(const ExprPtr &expr) {
        switch (expr->op) {
        case OpVar:
            if (expr->variable < 0 || expr->variable >= constants) fail("unbound variable " + expr->name);
            return expr->variable;
        case OpZero: return constants;
        case OpOne: return constants + 1;
        case OpUnknown: return constants + 2;
        case OpNot: return emit(Function::Not, compile(expr->operands[0]), 0);
        case OpStrict: return emit(Function::Strict, compile(expr->operands[0]), compile(expr->operands[1]));
        case OpAnd:
        case OpOr:
        case OpXor: {
            uint8_t code = expr->op == OpAnd ? Function::And : expr->op == OpOr ? Function::Or : Function::Xor;
            int reg = compile(expr->operands[0]);
            for (size_t i = 1; i < expr->operands.size(); i++) reg = emit(code, reg, compile(expr->operands[i]));
            return reg;
        }
        }
        fail("bad expression");
    }
};

Value evaluateSteps(const Function &function, const Value *in, Value *reg) {
    int n = function.inputs;
    for (int i = 0; i < n; i++) reg[i] = in[i];
    reg[n] = kZero;
    reg[n + 1] = kOne;
    reg[n + 2] = kUnknown;
    Value *out = reg + n + 3;
    for (const auto &step : function.steps) {
        const Value &a = reg[step.a];
        const Value &b = reg[step.b];
        switch (step.code) {
        case Function::And: *out = {a.one & b.one, a.zero | b.zero}; break;
        case Function::Or: *out = {a.one | b.one, a.zero & b.zero}; break;
        case Function::Xor: *out = {(a.one & b.zero) | (a.zero & b.one), (a.one & b.one) | (a.zero & b.zero)}; break;
        case Function::Not: *out = {a.zero, a.one}; break;
        case Function::Strict: {
            uint64_t known = a.one | a.zero;
            *out = {b.one & known, b.zero & known};
            break;
        }
        }
        out++;
    }
    return reg[function.result];
}

}  // namespace

Value Function::evaluate(const Value *in) const {
    Value reg[160];
    return evaluateSteps(*this, in, reg);
}

int Model::addFunction(const ExprPtr &expr, int inputs) {
    Function function;
    function.inputs = inputs;
    Compiler compiler(function, inputs);
    function.result = compiler.compile(expr);
    if (inputs + 3 + function.steps.size() > 160) fail("cell function too large to compile");
    std::ostringstream key;
    key << inputs << "/" << function.result;
    for (auto &step : function.steps) key << ";" << int(step.code) << "," << step.a << "," << step.b;
    function.key = key.str();
    auto found = functionByKey.find(function.key);
    if (found != functionByKey.end()) return found->second;

    // minimal forcing cubes, used by the search to pick objectives
    if (inputs <= 12) {
        int total = 1;
        for (int i = 0; i < inputs; i++) total *= 3;
        std::vector<std::pair<int, std::pair<uint32_t, uint32_t>>> candidates;
        for (int code = 0; code < total; code++) {
            uint32_t mask = 0, values = 0;
            int rest = code;
            for (int i = 0; i < inputs; i++) {
                int digit = rest % 3;
                rest /= 3;
                if (digit == 1) mask |= 1u << i;
                if (digit == 2) { mask |= 1u << i; values |= 1u << i; }
            }
            candidates.push_back({__builtin_popcount(mask), {mask, values}});
        }
        std::stable_sort(candidates.begin(), candidates.end(),
                         [](const auto &a, const auto &b) { return a.first < b.first; });
        std::vector<Value> in(inputs);
        for (auto &candidate : candidates) {
            uint32_t mask = candidate.second.first, values = candidate.second.second;
            for (int i = 0; i < inputs; i++)
                in[i] = (mask >> i & 1) ? ((values >> i & 1) ? kOne : kZero) : kUnknown;
            Value out = function.evaluate(in.data());
            int forced = (out.one & 1) ? 1 : (out.zero & 1) ? 0 : -1;
            if (forced < 0) continue;
            bool covered = false;
            for (auto &cube : function.cubes[forced])
                if ((cube.first & ~mask) == 0 && ((cube.second ^ values) & cube.first) == 0) covered = true;
            if (!covered) function.cubes[forced].push_back({mask, values});
        }
    }
    int index = static_cast<int>(functions.size());
    functions.push_back(std::move(function));
    functionByKey[functions.back().key] = index;
    return index;
}

namespace {

bool evaluateBinary(const ExprPtr &expr, const std::vector<int> &values) {
    switch (expr->op) {
    case OpVar: return values.at(expr->variable) != 0;
    case OpZero: return false;
    case OpOne: return true;
    case OpNot: return !evaluateBinary(expr->operands[0], values);
    case OpAnd:
        for (auto &operand : expr->operands)
            if (!evaluateBinary(operand, values)) return false;
        return true;
    case OpOr:
        for (auto &operand : expr->operands)
            if (evaluateBinary(operand, values)) return true;
        return false;
    case OpXor: return evaluateBinary(expr->operands[0], values) != evaluateBinary(expr->operands[1], values);
    default: fail("unsupported operator in a sequential function");
    }
}

// every prime implicant of a truth table, so that two-rail evaluation is as exact as a sum of products can be
ExprPtr completeSum(int inputs, const std::vector<int> &truth) {
    int total = 1;
    for (int i = 0; i < inputs; i++) total *= 3;
    std::vector<std::pair<uint32_t, uint32_t>> implicants;
    for (int code = 0; code < total; code++) {
        uint32_t mask = 0, values = 0;
        int rest = code;
        for (int i = 0; i < inputs; i++) {
            int digit = rest % 3;
            rest /= 3;
            if (digit) mask |= 1u << i;
            if (digit == 2) values |= 1u << i;
        }
        bool implicant = true;
        for (int minterm = 0; minterm < (1 << inputs) && implicant; minterm++)
            if ((static_cast<uint32_t>(minterm) & mask) == values && !truth[minterm]) implicant = false;
        if (implicant) implicants.push_back({mask, values});
    }
    std::vector<ExprPtr> terms;
    for (auto &item : implicants) {
        bool prime = true;
        for (auto &other : implicants)
            if (other != item && (other.first & ~item.first) == 0 && ((other.second ^ item.second) & other.first) == 0)
                prime = false;
        if (!prime) continue;
        std::vector<ExprPtr> literals;
        for (int i = 0; i < inputs; i++) {
            if (!(item.first >> i & 1)) continue;
            literals.push_back((item.second >> i & 1) ? makeVariable(i) : makeOp(OpNot, {makeVariable(i)}));
        }
        if (literals.empty()) return makeConstant(OpOne);
        terms.push_back(literals.size() == 1 ? literals[0] : makeOp(OpAnd, literals));
    }
    if (terms.empty()) return makeConstant(OpZero);
    return terms.size() == 1 ? terms[0] : makeOp(OpOr, terms);
}

}  // namespace

namespace {

struct CellShape {
    std::vector<int> inputs;
    std::vector<int> outputs;
    bool combinational = true;
    bool noPins = false;
    int buffer = -1;   // 0 buffer, 1 inverter, -1 neither
};

CellShape shapeOf(const Cell &cell) {
    CellShape shape;
    for (size_t k = 0; k < cell.pins.size(); k++) {
        if (cell.pins[k].direction == PinDirection::Input) shape.inputs.push_back(static_cast<int>(k));
        if (cell.pins[k].direction == PinDirection::Output) shape.outputs.push_back(static_cast<int>(k));
    }
    shape.combinational = cell.sequential.kind == Sequential::None && !cell.macro;
    shape.noPins = shape.inputs.empty() && shape.outputs.empty();
    if (shape.combinational && shape.inputs.size() == 1 && shape.outputs.size() == 1) {
        const ExprPtr &function = cell.pins[shape.outputs[0]].function;
        const std::string &name = cell.pins[shape.inputs[0]].name;
        if (function && function->op == OpVar && function->name == name) shape.buffer = 0;
        if (function && function->op == OpNot && function->operands[0]->op == OpVar &&
            function->operands[0]->name == name)
            shape.buffer = 1;
    }
    return shape;
}

}  // namespace

void Model::build(const Library &cells, const Netlist &design, const std::vector<std::string> &clocks,
                  const std::string &scanEnable, const std::map<std::string, int> &holds,
                  const std::vector<std::string> &resets, const std::map<std::string, int> &shiftHolds) {
    library = &cells;
    netlist = &design;
    const size_t instanceCount = design.instances.size();

    // port roles, by name or by bus name
    roles.assign(design.ports.size(), RoleFree);
    holdValue.assign(design.ports.size(), -1);
    auto matches = [](const std::string &port, const std::string &name) {
        return port == name || (port.size() > name.size() && port.compare(0, name.size() + 1, name + "[") == 0);
    };
    auto assignRole = [&](const std::string &name, PortRole role, int value) {
        bool any = false;
        for (size_t p = 0; p < design.ports.size(); p++) {
            if (!matches(design.ports[p].name, name)) continue;
            if (!design.ports[p].input) fail("port " + name + " given a test role but is an output");
            if (roles[p] != RoleFree) fail("port " + design.ports[p].name + " given two test roles");
            roles[p] = role;
            holdValue[p] = value;
            any = true;
        }
        if (!any) fail("no port " + name);
    };
    for (auto &clock : clocks) assignRole(clock, RoleClock, -1);
    assignRole(scanEnable, RoleScanEnable, -1);
    for (auto &hold : holds) assignRole(hold.first, RoleHold, hold.second);
    for (auto &reset : resets) assignRole(reset, RoleReset, -1);
    for (auto &hold : shiftHolds) assignRole(hold.first, RoleShiftHold, hold.second);
    for (size_t p = 0; p < design.ports.size(); p++)
        if (!design.ports[p].input) roles[p] = RoleOutput;

    // cell checks
    std::vector<CellShape> shapes(cells.cells.size());
    std::vector<bool> shaped(cells.cells.size(), false);
    for (auto &instance : design.instances) {
        if (shaped[instance.cell]) continue;
        shaped[instance.cell] = true;
        const Cell &cell = cells.cells[instance.cell];
        shapes[instance.cell] = shapeOf(cell);
        if (cell.macro) continue;
        for (auto &pin : cell.pins) {
            if (pin.direction == PinDirection::Inout) fail("cell " + cell.name + " has inout pin " + pin.name + ", which cannot be modelled");
            if (pin.threeState) fail("cell " + cell.name + " has a three-state output, which cannot be modelled");
            if (pin.direction == PinDirection::Output && !pin.function)
                fail("output " + pin.name + " of cell " + cell.name + " has no function");
        }
        if (cell.sequential.kind == Sequential::FlipFlop && shapes[instance.cell].outputs.empty())
            fail("flop cell " + cell.name + " without outputs");
    }

    // scan flop pins from next_state: pick the pin pair that selects between two data pins
    flopOfInstance.assign(instanceCount, -1);
    std::map<int, std::array<int, 3>> scanPins;
    for (size_t i = 0; i < instanceCount; i++) {
        const Cell &cell = cells.cells[design.instances[i].cell];
        if (cell.sequential.kind != Sequential::FlipFlop) continue;
        Flop flop;
        flop.instance = static_cast<int>(i);
        auto found = scanPins.find(design.instances[i].cell);
        if (found == scanPins.end()) {
            std::array<int, 3> pins{-1, -1, -1};
            std::vector<int> inputs = shapes[design.instances[i].cell].inputs;
            std::map<std::string, ExprPtr> binding;
            for (size_t k = 0; k < inputs.size(); k++) binding[cell.pins[inputs[k]].name] = makeVariable(static_cast<int>(k));
            ExprPtr next = renameVariables(cell.sequential.nextState, binding);
            int n = static_cast<int>(inputs.size());
            auto depends = [&](int variable, int fixedVariable, int fixedValue) {
                for (int m = 0; m < (1 << n); m++) {
                    std::vector<int> values(n);
                    for (int k = 0; k < n; k++) values[k] = m >> k & 1;
                    if (fixedVariable >= 0 && values[fixedVariable] != fixedValue) continue;
                    auto flipped = values;
                    flipped[variable] ^= 1;
                    if (evaluateBinary(next, values) != evaluateBinary(next, flipped)) return true;
                }
                return false;
            };
            for (int enable = 0; enable < n && pins[0] < 0; enable++)
                for (int scanData = 0; scanData < n && pins[0] < 0; scanData++) {
                    if (enable == scanData) continue;
                    bool selects = true;
                    for (int m = 0; m < (1 << n) && selects; m++) {
                        std::vector<int> values(n);
                        for (int k = 0; k < n; k++) values[k] = m >> k & 1;
                        if (values[enable] && evaluateBinary(next, values) != (values[scanData] != 0)) selects = false;
                    }
                    if (!selects || depends(scanData, enable, 0)) continue;
                    int data = -1, count = 0;
                    for (int k = 0; k < n; k++)
                        if (k != enable && depends(k, enable, 0)) { data = k; count++; }
                    if (count != 1) continue;
                    pins = {inputs[enable], inputs[scanData], inputs[data]};
                }
            if (pins[0] < 0) {
                for (int k = 0; k < n; k++)
                    if (depends(k, -1, 0)) pins[2] = inputs[k];
            }
            found = scanPins.emplace(design.instances[i].cell, pins).first;
        }
        flop.pinScanEnable = found->second[0];
        flop.pinScanData = found->second[1];
        flop.pinData = found->second[2];
        for (int k : shapes[design.instances[i].cell].inputs) {
            const std::string &name = cell.pins[k].name;
            std::function<bool(const ExprPtr &)> uses = [&](const ExprPtr &expr) {
                if (!expr) return false;
                if (expr->op == OpVar) return expr->name == name;
                for (auto &operand : expr->operands)
                    if (uses(operand)) return true;
                return false;
            };
            if (uses(cell.sequential.clockedOn)) flop.pinClock = k;
            if (uses(cell.sequential.clear) || uses(cell.sequential.preset)) flop.pinReset = k;
        }
        flopOfInstance[i] = static_cast<int>(flops.size());
        flops.push_back(flop);
    }

    // clock-dependent nets: seen differently with the clocks high
    std::vector<bool> clockNet(design.nets.size(), false);
    {
        std::vector<int> work;
        for (size_t p = 0; p < design.ports.size(); p++)
            if (roles[p] == RoleClock) {
                clockNet[design.ports[p].net] = true;
                work.push_back(design.ports[p].net);
            }
        while (!work.empty()) {
            int net = work.back();
            work.pop_back();
            for (auto &load : design.nets[net].loads) {
                const Instance &instance = design.instances[load.first];
                const Cell &cell = cells.cells[instance.cell];
                if (cell.macro || cell.sequential.kind == Sequential::FlipFlop) continue;
                for (int output : shapes[instance.cell].outputs) {
                    int outNet = instance.pinNets[output];
                    if (outNet >= 0 && !clockNet[outNet]) {
                        clockNet[outNet] = true;
                        work.push_back(outNet);
                    }
                }
            }
        }
    }

    // nodes
    nodes.clear();
    auto newNode = [&](NodeKind kind) {
        nodes.push_back(Node());
        nodes.back().kind = kind;
        return static_cast<int>(nodes.size()) - 1;
    };
    for (int c = 0; c < 3; c++) {
        constantNode[c] = newNode(NodeConstant);
        nodes[constantNode[c]].constant = c;
    }
    netLow.assign(design.nets.size(), -1);
    netHigh.assign(design.nets.size(), -1);
    portNode.assign(design.ports.size(), -1);
    portHighNode.assign(design.ports.size(), -1);
    outputNode.assign(design.ports.size(), -1);
    instanceNodes.assign(instanceCount, {});
    for (size_t p = 0; p < design.ports.size(); p++) {
        if (!design.ports[p].input) continue;
        portNode[p] = newNode(NodePort);
        nodes[portNode[p]].port = static_cast<int>(p);
        netLow[design.ports[p].net] = portNode[p];
        if (roles[p] == RoleClock) {
            portHighNode[p] = newNode(NodeClockHigh);
            nodes[portHighNode[p]].port = static_cast<int>(p);
            nodes[portHighNode[p]].high = true;
            netHigh[design.ports[p].net] = portHighNode[p];
        }
    }
    for (size_t n = 0; n < design.nets.size(); n++)
        if (design.nets[n].constant >= 0) netLow[n] = constantNode[design.nets[n].constant];

    // fanins wait until every net has its node
    struct PendingFanin { int net; int node; bool high; int pin; };
    std::vector<std::vector<PendingFanin>> pending;
    auto ensurePending = [&](int node) {
        if (static_cast<int>(pending.size()) <= node) pending.resize(node + 1);
    };
    auto addGate = [&](int instance, int function, bool high, const std::vector<PendingFanin> &inputs) {
        int node = newNode(NodeGate);
        nodes[node].function = function;
        nodes[node].instance = instance;
        nodes[node].high = high;
        ensurePending(node);
        pending[node] = inputs;
        if (instance >= 0) instanceNodes[instance].push_back(node);
        return node;
    };

    for (size_t i = 0; i < instanceCount; i++) {
        const Instance &instance = design.instances[i];
        const Cell &cell = cells.cells[instance.cell];
        const CellShape &shape = shapes[instance.cell];
        if (shape.noPins) continue;
        if (cell.macro) {
            for (size_t k = 0; k < cell.pins.size(); k++) {
                int net = instance.pinNets[k];
                if (net < 0) continue;
                if (cell.pins[k].direction == PinDirection::Output) {
                    int node = newNode(NodeMacroOutput);
                    nodes[node].instance = static_cast<int>(i);
                    netLow[net] = node;
                } else {
                    macroSinks.push_back(net);
                }
            }
            continue;
        }
        int n = static_cast<int>(shape.inputs.size());
        std::map<std::string, ExprPtr> binding;
        for (int k = 0; k < n; k++) binding[cell.pins[shape.inputs[k]].name] = makeVariable(k);
        auto inputFanins = [&](bool high) {
            std::vector<PendingFanin> list;
            for (int k : shape.inputs) list.push_back({instance.pinNets[k], -1, high, k});
            return list;
        };
        bool dependent = false;
        for (int k : shape.inputs)
            if (instance.pinNets[k] >= 0 && clockNet[instance.pinNets[k]]) dependent = true;

        if (shape.combinational) {
            for (int output : shape.outputs) {
                int net = instance.pinNets[output];
                ExprPtr expression = renameVariables(cell.pins[output].function, binding);
#ifdef DAMAGED_CELL
                // seen-to-fail build: this one cell computes the complement of its Liberty function
                if (cell.name == DAMAGED_CELL) expression = makeOp(OpNot, {expression});
#endif
                int function = addFunction(expression, n);
                int low = addGate(static_cast<int>(i), function, false, inputFanins(false));
                if (net >= 0) netLow[net] = low;
                if (dependent) {
                    int high = addGate(static_cast<int>(i), function, true, inputFanins(true));
                    if (net >= 0) netHigh[net] = high;
                }
            }
            continue;
        }

        const Sequential &sequential = cell.sequential;
        if (sequential.kind == Sequential::FlipFlop) {
            Flop &flop = flops[flopOfInstance[i]];
            flop.stateNode = newNode(NodeState);
            nodes[flop.stateNode].flop = flopOfInstance[i];
            nodes[flop.stateNode].instance = static_cast<int>(i);
            std::map<std::string, ExprPtr> stateBinding;
            stateBinding[sequential.state] = makeVariable(0);
            stateBinding[sequential.stateInverted] = makeOp(OpNot, {makeVariable(0)});
            for (int output : shape.outputs) {
                int function = addFunction(renameVariables(cell.pins[output].function, stateBinding), 1);
                int node = addGate(static_cast<int>(i), function, false, {{-1, flop.stateNode, false, -1}});
                if (instance.pinNets[output] >= 0) netLow[instance.pinNets[output]] = node;
            }
            // next state after the capture edge
            std::map<std::string, ExprPtr> low, high;
            for (int k = 0; k < n; k++) {
                low[cell.pins[shape.inputs[k]].name] = makeVariable(k);
                high[cell.pins[shape.inputs[k]].name] = makeVariable(n + k);
            }
            ExprPtr state = makeVariable(2 * n);
            ExprPtr edge = makeOp(OpAnd, {makeOp(OpNot, {renameVariables(sequential.clockedOn, low)}),
                                          renameVariables(sequential.clockedOn, high)});
            ExprPtr next = makeOp(OpOr, {makeOp(OpAnd, {edge, renameVariables(sequential.nextState, low)}),
                                         makeOp(OpAnd, {makeOp(OpNot, {edge}), state})});
            next = makeOp(OpStrict, {edge, next});
            if (sequential.preset) {
                ExprPtr preset = makeOp(OpOr, {renameVariables(sequential.preset, low), renameVariables(sequential.preset, high)});
                next = makeOp(OpStrict, {preset, makeOp(OpOr, {preset, next})});
            }
            if (sequential.clear) {
                ExprPtr clear = makeOp(OpOr, {renameVariables(sequential.clear, low), renameVariables(sequential.clear, high)});
                next = makeOp(OpStrict, {clear, makeOp(OpAnd, {makeOp(OpNot, {clear}), next})});
            }
            std::vector<PendingFanin> list = inputFanins(false);
            auto highList = inputFanins(true);
            list.insert(list.end(), highList.begin(), highList.end());
            list.push_back({-1, flop.stateNode, false, -1});
            flop.nextNode = addGate(static_cast<int>(i), addFunction(next, 2 * n + 1), false, list);
            nodes[flop.nextNode].flop = flopOfInstance[i];
            continue;
        }

        // latches and clock gates: the internal state as a function of the inputs and the held value
        std::vector<int> truth(1 << (n + 1));
        std::vector<int> tablePins;
        if (sequential.kind == Sequential::StateTable) {
            for (auto &name : sequential.tableInputs) {
                int index = -1;
                for (int k = 0; k < n; k++)
                    if (cell.pins[shape.inputs[k]].name == name) index = k;
                if (index < 0) fail("statetable of " + cell.name + " names " + name + ", which is not an input");
                tablePins.push_back(index);
            }
        }
        for (int m = 0; m < (1 << (n + 1)); m++) {
            std::vector<int> values(n);
            for (int k = 0; k < n; k++) values[k] = m >> k & 1;
            int previous = m >> n & 1;
            int result = -1;
            if (sequential.kind == Sequential::Latch) {
                auto bound = [&](const ExprPtr &expr) { return renameVariables(expr, binding); };
                if (sequential.clear && evaluateBinary(bound(sequential.clear), values)) result = 0;
                else if (sequential.preset && evaluateBinary(bound(sequential.preset), values)) result = 1;
                else if (evaluateBinary(bound(sequential.enable), values)) result = evaluateBinary(bound(sequential.dataIn), values);
                else result = previous;
            } else {
                for (auto &row : sequential.tableRows) {
                    std::string spaced;
                    for (char c : row) spaced += c == ':' ? std::string(" : ") : std::string(1, c);
                    std::istringstream stream(spaced);
                    std::string word;
                    std::vector<std::vector<std::string>> parts(1);
                    while (stream >> word) {
                        if (word == ":") { parts.emplace_back(); continue; }
                        parts.back().push_back(word);
                    }
                    if (parts.size() != 3 || parts[0].size() != tablePins.size() || parts[1].size() != 1 ||
                        parts[2].size() != 1)
                        fail("statetable row '" + row + "' of " + cell.name + " cannot be read");
                    bool match = true;
                    for (size_t t = 0; t < tablePins.size(); t++) {
                        const std::string &symbol = parts[0][t];
                        int value = values[tablePins[t]];
                        if (symbol == "-") continue;
                        if (symbol == "L") match &= value == 0;
                        else if (symbol == "H") match &= value == 1;
                        else fail("statetable symbol " + symbol + " of " + cell.name + " is not supported");
                    }
                    const std::string &current = parts[1][0];
                    if (current == "L") match &= previous == 0;
                    else if (current == "H") match &= previous == 1;
                    else if (current != "-") fail("statetable symbol " + current + " of " + cell.name + " is not supported");
                    if (!match) continue;
                    const std::string &output = parts[2][0];
                    if (output == "L") result = 0;
                    else if (output == "H") result = 1;
                    else if (output == "N") result = previous;
                    else fail("statetable output " + output + " of " + cell.name + " is not supported");
                    break;
                }
                if (result < 0) fail("statetable of " + cell.name + " does not cover every input");
            }
            truth[m] = result;
        }
        int stateFunction = addFunction(completeSum(n + 1, truth), n + 1);
        auto lowList = inputFanins(false);
        lowList.push_back({-1, constantNode[2], false, -1});
        int stateLow = addGate(static_cast<int>(i), stateFunction, false, lowList);
        int stateHigh = stateLow;
        if (dependent) {
            auto highList = inputFanins(true);
            highList.push_back({-1, stateLow, true, -1});
            stateHigh = addGate(static_cast<int>(i), stateFunction, true, highList);
        }
        std::map<std::string, ExprPtr> outputBinding = binding;
        outputBinding[sequential.state] = makeVariable(n);
        if (!sequential.stateInverted.empty()) outputBinding[sequential.stateInverted] = makeOp(OpNot, {makeVariable(n)});
        for (int output : shape.outputs) {
            int function = addFunction(renameVariables(cell.pins[output].function, outputBinding), n + 1);
            auto list = inputFanins(false);
            list.push_back({-1, stateLow, false, -1});
            int low = addGate(static_cast<int>(i), function, false, list);
            if (instance.pinNets[output] >= 0) netLow[instance.pinNets[output]] = low;
            if (dependent) {
                auto highList = inputFanins(true);
                highList.push_back({-1, stateHigh, true, -1});
                int highNode = addGate(static_cast<int>(i), function, true, highList);
                if (instance.pinNets[output] >= 0) netHigh[instance.pinNets[output]] = highNode;
            }
        }
    }

    // output ports
    int bufferFunction = addFunction(makeVariable(0), 1);
    for (size_t p = 0; p < design.ports.size(); p++) {
        if (design.ports[p].input) continue;
        outputNode[p] = addGate(-1, bufferFunction, false, {{design.ports[p].net, -1, false, -1}});
        nodes[outputNode[p]].port = static_cast<int>(p);
    }

    // undriven nets read as X
    int undriven = 0;
    for (size_t n = 0; n < design.nets.size(); n++) {
        if (netLow[n] >= 0) continue;
        if (!design.nets[n].loads.empty() || !design.nets[n].loadPorts.empty()) {
            undriven++;
            if (undriven <= 5) note("net " + design.nets[n].name + " has no driver; it reads as X");
        }
        netLow[n] = constantNode[2];
    }
    for (size_t n = 0; n < design.nets.size(); n++)
        if (netHigh[n] < 0) netHigh[n] = netLow[n];

    // fanins
    fanins.clear();
    faninPins.clear();
    pending.resize(nodes.size());
    for (size_t node = 0; node < nodes.size(); node++) {
        nodes[node].faninBegin = static_cast<int>(fanins.size());
        for (auto &item : pending[node]) {
            int source = item.node;
            if (source < 0) source = item.net < 0 ? constantNode[2] : (item.high ? netHigh[item.net] : netLow[item.net]);
            fanins.push_back(source);
            faninPins.push_back(item.pin);
        }
        nodes[node].faninCount = static_cast<int>(fanins.size()) - nodes[node].faninBegin;
    }

    // fanouts
    std::vector<int> counts(nodes.size(), 0);
    for (int source : fanins) counts[source]++;
    int running = 0;
    for (size_t node = 0; node < nodes.size(); node++) {
        nodes[node].fanoutBegin = running;
        nodes[node].fanoutCount = 0;
        running += counts[node];
    }
    fanouts.assign(running, 0);
    for (size_t node = 0; node < nodes.size(); node++)
        for (int k = 0; k < nodes[node].faninCount; k++) {
            Node &source = nodes[fanins[nodes[node].faninBegin + k]];
            fanouts[source.fanoutBegin + source.fanoutCount++] = static_cast<int>(node);
        }
    // a node read twice by one gate appears twice in its fanout; keep one entry
    for (auto &node : nodes) {
        auto begin = fanouts.begin() + node.fanoutBegin;
        auto end = begin + node.fanoutCount;
        std::sort(begin, end);
        node.fanoutCount = static_cast<int>(std::unique(begin, end) - begin);
    }

    // levels
    std::vector<int> remaining(nodes.size());
    order.clear();
    for (size_t node = 0; node < nodes.size(); node++) {
        remaining[node] = nodes[node].faninCount;
        nodes[node].level = 0;
        if (remaining[node] == 0) order.push_back(static_cast<int>(node));
    }
    std::vector<int> seenCount(nodes.size(), 0);
    for (size_t head = 0; head < order.size(); head++) {
        int node = order[head];
        for (int k = 0; k < nodes[node].fanoutCount; k++) {
            int target = fanouts[nodes[node].fanoutBegin + k];
            int multiplicity = 0;
            for (int f = 0; f < nodes[target].faninCount; f++)
                if (fanins[nodes[target].faninBegin + f] == node) multiplicity++;
            nodes[target].level = std::max(nodes[target].level, nodes[node].level + 1);
            remaining[target] -= multiplicity;
            if (remaining[target] == 0) order.push_back(target);
        }
    }
    if (order.size() != nodes.size()) {
        for (size_t node = 0; node < nodes.size(); node++)
            if (remaining[node] > 0 && nodes[node].instance >= 0)
                fail("combinational loop through " + design.instances[nodes[node].instance].name);
        fail("combinational loop");
    }
    std::stable_sort(order.begin(), order.end(), [&](int a, int b) { return nodes[a].level < nodes[b].level; });
    maxLevel = 0;
    for (auto &node : nodes) maxLevel = std::max(maxLevel, node.level);
}

void Model::traceChains(const std::string &scanIn, const std::string &scanOut) {
    const Netlist &design = *netlist;
    const Library &cells = *library;
    auto portsOf = [&](const std::string &name) {
        std::vector<std::pair<int, int>> found;
        for (size_t p = 0; p < design.ports.size(); p++) {
            const std::string &port = design.ports[p].name;
            if (port == name) found.push_back({0, static_cast<int>(p)});
            else if (port.size() > name.size() + 2 && port.compare(0, name.size() + 1, name + "[") == 0)
                found.push_back({std::stoi(port.substr(name.size() + 1)), static_cast<int>(p)});
        }
        std::sort(found.begin(), found.end());
        return found;
    };
    auto ins = portsOf(scanIn), outs = portsOf(scanOut);
    if (ins.empty() || ins.size() != outs.size()) fail("scan-in and scan-out ports do not pair up");

    // walk back through buffers and inverters from a net to a flop output or a port
    auto walk = [&](int net, int &inversions, std::vector<int> &path, int &flop, int &port) {
        flop = -1;
        port = -1;
        while (true) {
            const Net &current = design.nets[net];
            if (current.driverPort >= 0) {
                port = current.driverPort;
                return;
            }
            if (current.driverInstance < 0) fail("scan path net " + current.name + " has no driver");
            const Instance &instance = design.instances[current.driverInstance];
            const Cell &cell = cells.cells[instance.cell];
            if (flopOfInstance[current.driverInstance] >= 0) {
                const ExprPtr &function = cell.pins[current.driverPin].function;
                if (function->op == OpNot) inversions++;
                flop = flopOfInstance[current.driverInstance];
                return;
            }
            CellShape shape = shapeOf(cell);
            if (shape.buffer < 0)
                fail("scan path through " + instance.name + " (" + cell.name + "), which is neither a buffer nor an inverter");
            inversions += shape.buffer;
            path.push_back(current.driverInstance);
            net = instance.pinNets[shape.inputs[0]];
            if (net < 0) fail("scan path buffer " + instance.name + " has no input");
        }
    };

    chains.clear();
    for (size_t k = 0; k < ins.size(); k++) {
        Chain chain;
        chain.scanIn = ins[k].second;
        chain.scanOut = outs[k].second;
        int inversions = 0, flop, port;
        int outputInversions = 0;
        walk(design.ports[chain.scanOut].net, outputInversions, chain.pathInstances, flop, port);
        chain.outputInverted = outputInversions & 1;
        std::vector<int> reversed;
        std::vector<int> linkInversions;
        while (flop >= 0) {
            Flop &current = flops[flop];
            if (current.chain >= 0) fail("flop " + design.instances[current.instance].name + " is on two scan paths");
            if (current.pinScanData < 0) fail("flop " + design.instances[current.instance].name + " on a scan path has no scan data pin");
            current.chain = static_cast<int>(k);
            reversed.push_back(flop);
            int dataNet = design.instances[current.instance].pinNets[current.pinScanData];
            if (dataNet < 0) fail("scan data pin of " + design.instances[current.instance].name + " is unconnected");
            inversions = 0;
            walk(dataNet, inversions, chain.pathInstances, flop, port);
            linkInversions.push_back(inversions);
            if (reversed.size() > design.instances.size()) fail("scan path loops");
        }
        if (port != chain.scanIn)
            fail("scan path from " + design.ports[chain.scanOut].name + " ends at " +
                 (port >= 0 ? design.ports[port].name : std::string("an unknown driver")) + ", not at " +
                 design.ports[chain.scanIn].name);
        int parity = 0;
        for (size_t j = 0; j < reversed.size(); j++) {
            size_t index = reversed.size() - 1 - j;
            parity ^= linkInversions[index] & 1;
            Flop &current = flops[reversed[index]];
            current.position = static_cast<int>(j);
            current.inverted = parity;
            current.scan = true;
            chain.flops.push_back(reversed[index]);
        }
        chains.push_back(chain);
        chainLength = std::max(chainLength, static_cast<int>(chain.flops.size()));
    }
}

std::vector<Site> Model::sites(int instance, int pin, int port) const {
    std::vector<Site> result;
    if (port >= 0) {
        if (portNode[port] >= 0) result.push_back({portNode[port], -1});
        if (portHighNode[port] >= 0) result.push_back({portHighNode[port], -1});
        if (outputNode[port] >= 0) result.push_back({outputNode[port], -1});
        return result;
    }
    const Instance &cellInstance = netlist->instances[instance];
    const Cell &cell = library->cells[cellInstance.cell];
    if (cell.pins[pin].direction == PinDirection::Output) {
        int net = cellInstance.pinNets[pin];
        if (net < 0) return result;
        result.push_back({netLow[net], -1});
        if (netHigh[net] != netLow[net]) result.push_back({netHigh[net], -1});
        return result;
    }
    for (int node : instanceNodes[instance])
        for (int k = 0; k < nodes[node].faninCount; k++)
            if (faninPins[nodes[node].faninBegin + k] == pin) result.push_back({node, k});
    return result;
}

}  // namespace atpg
