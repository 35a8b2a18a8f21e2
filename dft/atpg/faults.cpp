// Fault list, collapsing and structural classes
#include "engine.h"

#include <algorithm>
#include <functional>
#include <numeric>

namespace atpg {

void FaultList::build(const Model &model) {
    const Netlist &design = *model.netlist;
    const Library &cells = *model.library;
    faults.clear();
    categoryCount.assign(CategoryCount, 0);
    spareCount = 0;

    for (size_t p = 0; p < design.ports.size(); p++)
        for (int stuck = 0; stuck < 2; stuck++) {
            Fault fault;
            fault.port = static_cast<int>(p);
            fault.stuck = static_cast<uint8_t>(stuck);
            faults.push_back(fault);
        }

    for (size_t i = 0; i < design.instances.size(); i++) {
        const Instance &instance = design.instances[i];
        const Cell &cell = cells.cells[instance.cell];
        bool inputs = false, outputs = false;
        for (auto &pin : cell.pins) {
            inputs |= pin.direction == PinDirection::Input;
            outputs |= pin.direction == PinDirection::Output;
        }
        CellCategory category;
        if (cell.macro) category = CategoryMacro;
        else if (!inputs && !outputs) category = CategoryNoPin;
        else if (!outputs) category = CategoryAntenna;
        else if (model.flopOfInstance[i] >= 0)
            category = model.flops[model.flopOfInstance[i]].scan ? CategoryScanFlop : CategoryNonScanFlop;
        else if (cell.sequential.kind != Sequential::None) category = CategoryClockGate;
        else if (!inputs) category = CategoryTie;
        else if (cell.name.find("dlygate") != std::string::npos) category = CategoryHoldDelay;
        else category = CategoryLogic;
        categoryCount[category]++;
        if (instance.name.compare(0, 6, "spare_") == 0) spareCount++;
        if (cell.macro) continue;
        for (size_t k = 0; k < cell.pins.size(); k++) {
            if (cell.pins[k].direction != PinDirection::Input && cell.pins[k].direction != PinDirection::Output) continue;
            for (int stuck = 0; stuck < 2; stuck++) {
                Fault fault;
                fault.instance = static_cast<int>(i);
                fault.pin = static_cast<int>(k);
                fault.stuck = static_cast<uint8_t>(stuck);
                faults.push_back(fault);
            }
        }
    }

    // equivalence collapsing
    std::vector<int> parent(faults.size());
    std::iota(parent.begin(), parent.end(), 0);
    std::function<int(int)> find = [&](int f) {
        while (parent[f] != f) {
            parent[f] = parent[parent[f]];
            f = parent[f];
        }
        return f;
    };
    auto unite = [&](int a, int b) {
        a = find(a);
        b = find(b);
        if (a == b) return;
        if (a < b) parent[b] = a;
        else parent[a] = b;
    };
    std::vector<int> firstFault(design.instances.size(), -1);
    for (size_t f = 0; f < faults.size(); f++)
        if (faults[f].instance >= 0 && firstFault[faults[f].instance] < 0) firstFault[faults[f].instance] = static_cast<int>(f);
    auto faultAt = [&](int instance, int pin, int stuck) {
        int f = firstFault[instance];
        while (f < static_cast<int>(faults.size()) && faults[f].instance == instance) {
            if (faults[f].pin == pin && faults[f].stuck == stuck) return f;
            f++;
        }
        fail("fault list lookup");
    };

    for (size_t i = 0; i < design.instances.size(); i++) {
        const Instance &instance = design.instances[i];
        const Cell &cell = cells.cells[instance.cell];
        if (cell.macro || cell.sequential.kind != Sequential::None) continue;
        std::vector<int> inputs, outputs;
        for (size_t k = 0; k < cell.pins.size(); k++) {
            if (cell.pins[k].direction == PinDirection::Input) inputs.push_back(static_cast<int>(k));
            if (cell.pins[k].direction == PinDirection::Output) outputs.push_back(static_cast<int>(k));
        }
        if (outputs.size() != 1 || inputs.empty() || inputs.size() > 12) continue;
        int node = -1;
        for (int candidate : model.instanceNodes[i])
            if (!model.nodes[candidate].high) { node = candidate; break; }
        if (node < 0) continue;
        const Function &function = model.functions[model.nodes[node].function];
        int n = static_cast<int>(inputs.size());
        std::vector<Value> in(n);
        for (int k = 0; k < n; k++) {
            for (int v = 0; v < 2; v++) {
                int constant = -1;
                bool same = true;
                for (int m = 0; m < (1 << n) && same; m++) {
                    if ((m >> k & 1) != v) continue;
                    for (int j = 0; j < n; j++) in[j] = (m >> j & 1) ? kOne : kZero;
                    int out = (function.evaluate(in.data()).one & 1) ? 1 : 0;
                    if (constant < 0) constant = out;
                    else if (constant != out) same = false;
                }
                if (same && constant >= 0) unite(faultAt(static_cast<int>(i), inputs[k], v), faultAt(static_cast<int>(i), outputs[0], constant));
            }
        }
    }

    for (auto &net : design.nets) {
        if (net.driverInstance < 0 || net.loads.size() != 1 || !net.loadPorts.empty() || net.driverPort >= 0) continue;
        const Cell &driver = cells.cells[design.instances[net.driverInstance].cell];
        const Cell &load = cells.cells[design.instances[net.loads[0].first].cell];
        if (driver.macro || load.macro) continue;
        for (int v = 0; v < 2; v++)
            unite(faultAt(net.driverInstance, net.driverPin, v), faultAt(net.loads[0].first, net.loads[0].second, v));
    }

    representatives.clear();
    for (size_t f = 0; f < faults.size(); f++) {
        faults[f].representative = find(static_cast<int>(f));
        if (faults[f].representative == static_cast<int>(f)) representatives.push_back(static_cast<int>(f));
    }
}

std::string FaultList::siteName(const Model &model, int index) const {
    const Fault &fault = faults[index];
    if (fault.port >= 0) return "port:" + model.netlist->ports[fault.port].name;
    const Instance &instance = model.netlist->instances[fault.instance];
    return instance.name + "/" + model.library->cells[instance.cell].pins[fault.pin].name;
}

namespace {

enum SinkBits : uint8_t { SinkOutput = 1, SinkScan = 2, SinkNonScan = 4, SinkMacro = 8 };

// single-bit constant propagation: 0, 1 or 2 (X) per node
std::vector<int8_t> propagateConstants(const Model &model, const std::vector<int> &portValues) {
    std::vector<Value> values(model.nodes.size(), kUnknown);
    std::vector<Value> in;
    for (int node : model.order) {
        const Node &item = model.nodes[node];
        switch (item.kind) {
        case NodeConstant: values[node] = item.constant == 0 ? kZero : item.constant == 1 ? kOne : kUnknown; break;
        case NodePort:
        case NodeClockHigh: {
            int v = portValues[item.port];
            if (item.kind == NodeClockHigh && model.roles[item.port] == RoleClock && v >= 0) v = 1;
            values[node] = v == 0 ? kZero : v == 1 ? kOne : kUnknown;
            break;
        }
        case NodeState:
        case NodeMacroOutput: values[node] = kUnknown; break;
        case NodeGate: {
            in.resize(item.faninCount);
            for (int k = 0; k < item.faninCount; k++) in[k] = values[model.fanins[item.faninBegin + k]];
            values[node] = model.functions[item.function].evaluate(in.data());
            break;
        }
        }
    }
    std::vector<int8_t> result(model.nodes.size());
    for (size_t node = 0; node < values.size(); node++)
        result[node] = (values[node].one & 1) ? 1 : (values[node].zero & 1) ? 0 : 2;
    return result;
}

// can a change on this fanin slot change the node's output, given the constants
bool sensitizable(const Model &model, const std::vector<int8_t> &constants, int node, int slot) {
    const Node &item = model.nodes[node];
    Value in[64];
    for (int k = 0; k < item.faninCount; k++) {
        int v = constants[model.fanins[item.faninBegin + k]];
        in[k] = v == 0 ? kZero : v == 1 ? kOne : kUnknown;
    }
    in[slot] = {2, 1};
    Value out = model.functions[item.function].evaluate(in);
    bool known = ((out.one | out.zero) & 3) == 3;
    bool equal = ((out.one & 1) != 0) == ((out.one >> 1 & 1) != 0);
    return !(known && equal);
}

struct Reach {
    std::vector<uint8_t> node, slot;
};

Reach reachBack(const Model &model, const std::vector<int8_t> *constants) {
    Reach reach;
    reach.node.assign(model.nodes.size(), 0);
    reach.slot.assign(model.fanins.size(), 0);
    for (auto &flop : model.flops)
        reach.node[flop.nextNode] |= flop.scan ? SinkScan : SinkNonScan;
    for (size_t p = 0; p < model.outputNode.size(); p++)
        if (model.outputNode[p] >= 0) reach.node[model.outputNode[p]] |= SinkOutput;
    for (int net : model.macroSinks) {
        reach.node[model.netLow[net]] |= SinkMacro;
        reach.node[model.netHigh[net]] |= SinkMacro;
    }
    for (auto it = model.order.rbegin(); it != model.order.rend(); ++it) {
        int node = *it;
        const Node &item = model.nodes[node];
        if (item.kind != NodeGate || reach.node[node] == 0) continue;
        for (int k = 0; k < item.faninCount; k++) {
            if (constants && !sensitizable(model, *constants, node, k)) continue;
            reach.slot[item.faninBegin + k] = reach.node[node];
            reach.node[model.fanins[item.faninBegin + k]] |= reach.node[node];
        }
    }
    return reach;
}

uint8_t reachOf(const Model &model, const Reach &reach, const std::vector<Site> &sites) {
    uint8_t bits = 0;
    for (auto &site : sites)
        bits |= site.slot < 0 ? reach.node[site.node] : reach.slot[model.nodes[site.node].faninBegin + site.slot];
    return bits;
}

// every site sees the stuck value already
bool held(const Model &model, const std::vector<int8_t> &constants, const std::vector<Site> &sites, int stuck) {
    if (sites.empty()) return false;
    for (auto &site : sites) {
        int node = site.slot < 0 ? site.node : model.fanins[model.nodes[site.node].faninBegin + site.slot];
        if (constants[node] != stuck) return false;
    }
    return true;
}

}  // namespace

void Engine::structural() {
    Timer timer;

    // the frame holds scan states for the whole vector, so a capture input must not reach an asynchronous clear
    {
        std::vector<uint8_t> reached(model.nodes.size(), 0);
        std::vector<int> work;
        for (size_t p = 0; p < netlist.ports.size(); p++) {
            if (!netlist.ports[p].input) continue;
            if (model.roles[p] != RoleFree && model.roles[p] != RoleShiftHold) continue;
            reached[model.portNode[p]] = 1;
            work.push_back(model.portNode[p]);
        }
        while (!work.empty()) {
            int node = work.back();
            work.pop_back();
            const Node &item = model.nodes[node];
            for (int k = 0; k < item.fanoutCount; k++) {
                int target = model.fanouts[item.fanoutBegin + k];
                if (reached[target] || model.nodes[target].flop >= 0) continue;
                reached[target] = 1;
                work.push_back(target);
            }
        }
        for (auto &flop : model.flops) {
            if (!flop.scan || flop.pinReset < 0) continue;
            const Node &next = model.nodes[flop.nextNode];
            for (int k = 0; k < next.faninCount; k++)
                if (model.faninPins[next.faninBegin + k] == flop.pinReset && reached[model.fanins[next.faninBegin + k]])
                    fail("a free capture input reaches the asynchronous clear of " + netlist.instances[flop.instance].name +
                         "; give that port --reset or --hold");
        }
    }
    const size_t portCount = netlist.ports.size();
    std::vector<int> none(portCount, -1), holdsOnly(portCount, -1), shiftValues(portCount, -1);
    for (size_t p = 0; p < portCount; p++) {
        if (model.roles[p] == RoleHold) holdsOnly[p] = shiftValues[p] = model.holdValue[p];
        if (model.roles[p] == RoleScanEnable || model.roles[p] == RoleReset) shiftValues[p] = 1;
        if (model.roles[p] == RoleShiftHold) shiftValues[p] = model.holdValue[p];
        // clocks low, and high in the frame's clock-high copies
        if (model.roles[p] == RoleClock) holdsOnly[p] = shiftValues[p] = 0;
        if (model.roles[p] == RoleFree && netlist.ports[p].input) shiftValues[p] = 0;
    }
    for (auto &chain : model.chains) shiftValues[chain.scanIn] = -1;

    auto tieConstants = propagateConstants(model, none);
    auto holdConstants = propagateConstants(model, holdsOnly);
    auto shiftConstants = propagateConstants(model, shiftValues);
    Reach all = reachBack(model, nullptr);
    Reach tied = reachBack(model, &tieConstants);
    Reach heldReach = reachBack(model, &holdConstants);

    // shift-sensitive sinks: the scan flops' clock, scan enable, scan data and reset pins, and the scan outputs
    Reach shiftReach;
    shiftReach.node.assign(model.nodes.size(), 0);
    shiftReach.slot.assign(model.fanins.size(), 0);
    for (auto &chain : model.chains) shiftReach.node[model.outputNode[chain.scanOut]] = 1;
    for (auto &flop : model.flops) {
        if (!flop.scan) continue;
        const Node &next = model.nodes[flop.nextNode];
        for (int k = 0; k < next.faninCount; k++) {
            int pin = model.faninPins[next.faninBegin + k];
            if (pin < 0 || pin == flop.pinData) continue;
            if (!sensitizable(model, shiftConstants, flop.nextNode, k)) continue;
            shiftReach.slot[next.faninBegin + k] = 1;
            shiftReach.node[model.fanins[next.faninBegin + k]] = 1;
        }
    }
    for (auto it = model.order.rbegin(); it != model.order.rend(); ++it) {
        int node = *it;
        const Node &item = model.nodes[node];
        if (item.kind != NodeGate || !shiftReach.node[node] || item.flop >= 0) continue;
        for (int k = 0; k < item.faninCount; k++) {
            if (!sensitizable(model, shiftConstants, node, k)) continue;
            shiftReach.slot[item.faninBegin + k] = 1;
            shiftReach.node[model.fanins[item.faninBegin + k]] = 1;
        }
    }

    std::vector<std::vector<Site>> siteCache(faults.faults.size());
    int counts[8] = {0};
    for (int f : faults.representatives) {
        Fault &fault = faults.faults[f];
        auto sites = model.sites(fault.instance, fault.pin, fault.port);
        uint8_t structuralReach = reachOf(model, all, sites);
        uint8_t tiedReach = reachOf(model, tied, sites);
        uint8_t holdReach = reachOf(model, heldReach, sites);
        const uint8_t observable = SinkOutput | SinkScan;
        if (sites.empty() || structuralReach == 0) { fault.cls = ClassUD; fault.reason = "unused"; counts[0]++; }
        else if (held(model, tieConstants, sites, fault.stuck)) { fault.cls = ClassUD; fault.reason = "tied"; counts[1]++; }
        else if (tiedReach == 0) { fault.cls = ClassUD; fault.reason = "blocked"; counts[2]++; }
        else if ((tiedReach & (observable | SinkNonScan)) == 0) { fault.cls = ClassAU; fault.reason = "macro"; counts[3]++; }
        else if ((tiedReach & observable) == 0) { fault.cls = ClassAU; fault.reason = "nonscan"; counts[4]++; }
        else if (held(model, holdConstants, sites, fault.stuck) || (holdReach & observable) == 0) {
            fault.cls = ClassAU;
            fault.reason = "constraint";
            counts[5]++;
        }
        if (fault.cls == ClassNone && reachOf(model, shiftReach, sites)) {
            fault.chainCandidate = true;
            counts[6]++;
        }
    }
    logLine("structural: unused " + std::to_string(counts[0]) + ", tied " + std::to_string(counts[1]) + ", blocked " +
            std::to_string(counts[2]) + ", macro " + std::to_string(counts[3]) + ", nonscan " + std::to_string(counts[4]) +
            ", held by the holds " + std::to_string(counts[5]) + ", chain candidates " + std::to_string(counts[6]) +
            " (collapsed)");
    phaseTimes.push_back({"structural", timer.seconds()});
}

}  // namespace atpg
