// Sequential grading of the faults that disturb shifting
#include "simulate.h"

#include <algorithm>
#include <atomic>

namespace atpg {

namespace {

// lane 63 carries the good machine, so a word holds 63 faults
constexpr int kLanes = 63;
constexpr uint64_t kGoodLane = 1ull << 63;

void markFanin(const Model &model, std::vector<uint8_t> &mark, std::vector<int> work) {
    while (!work.empty()) {
        int node = work.back();
        work.pop_back();
        const Node &item = model.nodes[node];
        for (int k = 0; k < item.faninCount; k++) {
            int source = model.fanins[item.faninBegin + k];
            if (!mark[source]) {
                mark[source] = 1;
                work.push_back(source);
            }
        }
    }
}

}  // namespace

void Engine::gradeSequentially(const TestProgram &program) {
    Timer timer;
    std::vector<int> targets;
    for (int f : faults.representatives)
        if (faults.faults[f].cls == ClassND && faults.faults[f].reason == "shift") targets.push_back(f);
    const int patternCount = static_cast<int>(patterns.size());
    sequentialPatterns = std::min(patternCount, options.sequentialPatterns);
    if (targets.empty()) {
        logLine("sequential grading: no fault disturbs shifting alone");
        sequentialSeconds = timer.seconds();
        phaseTimes.push_back({"sequential grading", sequentialSeconds});
        return;
    }
    const size_t nodeCount = model.nodes.size();
    const int chainCount = static_cast<int>(model.chains.size());
    std::vector<int> scanFlops;
    for (size_t f = 0; f < model.flops.size(); f++)
        if (model.flops[f].scan) scanFlops.push_back(static_cast<int>(f));
    std::vector<int> freeIndex(nodeCount, -1);
    for (size_t i = 0; i < capture.freeNodes.size(); i++) freeIndex[capture.freeNodes[i]] = static_cast<int>(i);

    // shift cone: scan outputs and every scan flop's next state except through its D pin
    std::vector<uint8_t> shiftCone(nodeCount, 0);
    {
        std::vector<int> seeds;
        for (auto &chain : model.chains) seeds.push_back(model.outputNode[chain.scanOut]);
        for (int f : scanFlops) {
            const Flop &flop = model.flops[f];
            shiftCone[flop.nextNode] = 1;
            const Node &next = model.nodes[flop.nextNode];
            for (int k = 0; k < next.faninCount; k++)
                if (model.faninPins[next.faninBegin + k] != flop.pinData) seeds.push_back(model.fanins[next.faninBegin + k]);
        }
        for (int node : seeds) shiftCone[node] = 1;
        markFanin(model, shiftCone, seeds);
    }

    // the scan enable input of every scan flop's next-state node
    std::vector<int> scanEnableSource(model.flops.size(), -1);
    for (int f : scanFlops) {
        const Flop &flop = model.flops[f];
        const Node &next = model.nodes[flop.nextNode];
        for (int k = 0; k < next.faninCount; k++)
            if (model.faninPins[next.faninBegin + k] == flop.pinScanEnable) {
                scanEnableSource[f] = model.fanins[next.faninBegin + k];
                break;
            }
    }

    // enough words to keep every thread busy, each fault in its own lane
    const int targetCount = static_cast<int>(targets.size());
    int words = std::max((targetCount + kLanes - 1) / kLanes, std::min(options.threads, targetCount));
    std::vector<uint8_t> detected(targets.size(), 0), possible(targets.size(), 0);
    std::vector<int> detectingPattern(targets.size(), -1);
    std::vector<long> vectorsRun(words, 0);
    std::atomic<int> nextWord{0};
    std::atomic<bool> goodMismatch{false};
    std::string mismatch;

    runThreads(options.threads, [&](int) {
        std::vector<Value> values(nodeCount);
        std::vector<Value> state(model.flops.size());
        std::vector<uint64_t> stem0(nodeCount), stem1(nodeCount);
        std::vector<std::vector<std::pair<int, uint64_t>>> branch(nodeCount);
        std::vector<uint8_t> needed(nodeCount), deferred(nodeCount), queuedFlag(nodeCount), dirtyFlag(model.flops.size());
        std::vector<int> pending, dirtyFlops;
        std::vector<std::vector<int>> buckets(model.maxLevel + 2);
        Value in[64];
        while (true) {
            int word = nextWord++;
            if (word >= words) break;
            int first = static_cast<int>(static_cast<long>(targetCount) * word / words);
            int last = static_cast<int>(static_cast<long>(targetCount) * (word + 1) / words);
            const uint64_t faultLanes = (1ull << (last - first)) - 1;

            // fault sites, and the D cones that a disturbed scan enable opens
            std::fill(stem0.begin(), stem0.end(), 0);
            std::fill(stem1.begin(), stem1.end(), 0);
            for (auto &list : branch) list.clear();
            std::vector<uint8_t> forward(nodeCount, 0);
            std::vector<int> work;
            for (int c = first; c < last; c++) {
                const Fault &fault = faults.faults[targets[c]];
                uint64_t bit = 1ull << (c - first);
                for (auto &site : model.sites(fault.instance, fault.pin, fault.port)) {
                    if (site.slot < 0) {
                        (fault.stuck ? stem1 : stem0)[site.node] |= bit;
                    } else {
                        bool merged = false;
                        for (auto &item : branch[site.node])
                            if (item.first == site.slot * 2 + fault.stuck) { item.second |= bit; merged = true; }
                        if (!merged) branch[site.node].push_back({site.slot * 2 + fault.stuck, bit});
                    }
                    if (!forward[site.node]) { forward[site.node] = 1; work.push_back(site.node); }
                }
            }
            while (!work.empty()) {
                int node = work.back();
                work.pop_back();
                const Node &item = model.nodes[node];
                for (int k = 0; k < item.fanoutCount; k++) {
                    int target = model.fanouts[item.fanoutBegin + k];
                    if (!forward[target]) { forward[target] = 1; work.push_back(target); }
                }
            }
            needed = shiftCone;
            std::vector<uint8_t> opened(model.flops.size(), 0);
            std::vector<int> dataSeeds;
            for (int f : scanFlops) {
                const Flop &flop = model.flops[f];
                bool open = !branch[flop.nextNode].empty() || (scanEnableSource[f] >= 0 && forward[scanEnableSource[f]]);
                if (!open) continue;
                opened[f] = 1;
                const Node &next = model.nodes[flop.nextNode];
                for (int k = 0; k < next.faninCount; k++) {
                    int source = model.fanins[next.faninBegin + k];
                    if (model.faninPins[next.faninBegin + k] == flop.pinData && !needed[source]) {
                        needed[source] = 1;
                        dataSeeds.push_back(source);
                    }
                }
            }
            markFanin(model, needed, dataSeeds);

            // event-driven evaluation; in shift the nodes outside the cone wait for the next capture
            bool capturing = false;
            int lowest = model.maxLevel + 1, highest = -1;
            auto schedule = [&](int node) {
                if (queuedFlag[node]) return;
                if (!capturing && !needed[node]) {
                    if (!deferred[node]) { deferred[node] = 1; pending.push_back(node); }
                    return;
                }
                queuedFlag[node] = 1;
                int level = model.nodes[node].level;
                buckets[level].push_back(node);
                lowest = std::min(lowest, level);
                highest = std::max(highest, level);
            };
            auto fanout = [&](int node) {
                const Node &item = model.nodes[node];
                for (int k = 0; k < item.fanoutCount; k++) schedule(model.fanouts[item.fanoutBegin + k]);
            };
            auto setSource = [&](int node, Value value) {
                uint64_t s0 = stem0[node], s1 = stem1[node];
                value = {(value.one & ~s0) | s1, (value.zero & ~s1) | s0};
                if (value != values[node]) {
                    values[node] = value;
                    fanout(node);
                }
            };
            auto settle = [&]() {
                for (int level = lowest; level <= highest; level++) {
                    auto &bucket = buckets[level];
                    for (size_t b = 0; b < bucket.size(); b++) {
                        int node = bucket[b];
                        queuedFlag[node] = 0;
                        const Node &item = model.nodes[node];
                        if (item.kind != NodeGate) continue;
                        for (int k = 0; k < item.faninCount; k++) in[k] = values[model.fanins[item.faninBegin + k]];
                        for (auto &entry : branch[node]) {
                            Value &v = in[entry.first / 2];
                            if (entry.first & 1) { v.one |= entry.second; v.zero &= ~entry.second; }
                            else { v.zero |= entry.second; v.one &= ~entry.second; }
                        }
                        Value out = model.functions[item.function].evaluate(in);
                        uint64_t s0 = stem0[node], s1 = stem1[node];
                        out = {(out.one & ~s0) | s1, (out.zero & ~s1) | s0};
                        if (out == values[node]) continue;
                        values[node] = out;
                        fanout(node);
                        if (item.flop >= 0 && model.flops[item.flop].scan && model.flops[item.flop].nextNode == node &&
                            !dirtyFlag[item.flop]) {
                            dirtyFlag[item.flop] = 1;
                            dirtyFlops.push_back(item.flop);
                        }
                    }
                    bucket.clear();
                }
                lowest = model.maxLevel + 1;
                highest = -1;
            };

            // one tester cycle: the clock edge at 0 ns, then the inputs, then the strobe
            const std::vector<int8_t> *fixed = &shift.fixed;
            long vectors = 0;
            auto cycle = [&](bool edge, bool captureFrame, const std::function<Value(int)> &freePort) {
                vectors++;
                if (edge) {
                    for (int f : dirtyFlops) {
                        dirtyFlag[f] = 0;
                        state[f] = values[model.flops[f].nextNode];
                        setSource(model.flops[f].stateNode, state[f]);
                    }
                    dirtyFlops.clear();
                }
                capturing = captureFrame;
                fixed = captureFrame ? &capture.fixed : &shift.fixed;
                if (captureFrame) {
                    for (int node : pending) {
                        deferred[node] = 0;
                        schedule(node);
                    }
                    pending.clear();
                }
                for (size_t p = 0; p < model.portNode.size(); p++) {
                    int node = model.portNode[p];
                    if (node < 0) continue;
                    int8_t v = (*fixed)[node];
                    setSource(node, v == 0 ? kZero : v == 1 ? kOne : v == 2 ? kUnknown : freePort(node));
                }
                settle();
            };

            // start: every flop X, every gate evaluated once
            std::fill(values.begin(), values.end(), kUnknown);
            std::fill(state.begin(), state.end(), kUnknown);
            std::fill(deferred.begin(), deferred.end(), 0);
            std::fill(queuedFlag.begin(), queuedFlag.end(), 0);
            std::fill(dirtyFlag.begin(), dirtyFlag.end(), 0);
            pending.clear();
            dirtyFlops.clear();
            for (size_t node = 0; node < nodeCount; node++) {
                const Node &item = model.nodes[node];
                if (item.kind == NodeGate) continue;
                int8_t v = shift.fixed[node];
                Value value = v == 0 ? kZero : v == 1 ? kOne : kUnknown;
                uint64_t s0 = stem0[node], s1 = stem1[node];
                values[node] = {(value.one & ~s0) | s1, (value.zero & ~s1) | s0};
            }
            for (size_t node = 0; node < nodeCount; node++)
                if (model.nodes[node].kind == NodeGate) schedule(static_cast<int>(node));
            settle();
            for (int f : scanFlops)
                if (!dirtyFlag[f]) { dirtyFlag[f] = 1; dirtyFlops.push_back(f); }

            uint64_t found = 0, maybe = 0;
            std::vector<int> firstPattern(64, -1);
            auto strobe = [&](const Value &v, char expected, int pattern, const std::string &where) {
                if (expected != 'L' && expected != 'H') return;
                bool high = expected == 'H';
                if (!((high ? v.one : v.zero) & kGoodLane)) {
                    if (!goodMismatch.exchange(true))
                        mismatch = where + " (expected " + expected + ", the model gives " +
                                   ((v.one & kGoodLane) ? "1" : (v.zero & kGoodLane) ? "0" : "X") + ")";
                    return;
                }
                uint64_t differ = (high ? v.zero : v.one) & faultLanes & ~found;
                for (uint64_t rest = differ; rest; rest &= rest - 1) firstPattern[__builtin_ctzll(rest)] = pattern;
                found |= differ;
                maybe |= ~(v.one | v.zero) & faultLanes;
            };
            auto loadUnload = [&](const LoadUnload &step, int unloaded) {
                int length = static_cast<int>(step.in[0].size());
                for (int k = 0; k < length; k++) {
                    cycle(k > 0, false, [&](int node) {
                        for (int c = 0; c < chainCount; c++)
                            if (model.portNode[model.chains[c].scanIn] == node) return step.in[c][k] == '1' ? kOne : kZero;
                        return kUnknown;
                    });
                    for (int c = 0; c < chainCount; c++)
                        strobe(values[model.outputNode[model.chains[c].scanOut]], step.out[c][k], unloaded,
                               "chain " + std::to_string(c) + " bit " + std::to_string(k) + " of the unload of pattern " +
                                   std::to_string(unloaded));
                    // an unopened flop reads a stale D, which is harmless only while its scan enable is 1
                    if (k == 0)
                        for (int f : scanFlops) {
                            if (opened[f] || scanEnableSource[f] < 0) continue;
                            const Value &enable = values[scanEnableSource[f]];
                            if ((enable.one & (faultLanes | kGoodLane)) != (faultLanes | kGoodLane))
                                fail("sequential grading: scan enable of " +
                                     netlist.instances[model.flops[f].instance].name + " is not 1 in shift");
                        }
                    if ((found & faultLanes) == faultLanes) return;
                }
            };
            loadUnload(program.loads[0], 0);
            for (int p = 0; p < sequentialPatterns && (found & faultLanes) != faultLanes; p++) {
                loadUnload(program.loads[p + 1], p);
                if ((found & faultLanes) == faultLanes) break;

                // capture: the last shift edge, the pattern's inputs and the strobe, then the capture edge
                const Pattern &pattern = patterns[p];
                auto captureInput = [&](int node) {
                    int index = freeIndex[node];
                    return index < 0 ? kUnknown : pattern.free[index] ? kOne : kZero;
                };
                cycle(true, true, captureInput);
                for (size_t port = 0; port < program.captureOutputs.size(); port++) {
                    int node = model.outputNode[program.captureOutputs[port]];
                    strobe(values[node], program.expected[p][port], p + 1,
                           "output " + netlist.ports[program.captureOutputs[port]].name + " of pattern " + std::to_string(p + 1));
                }
                cycle(true, false, [&](int) { return kZero; });
            }
            if ((found & faultLanes) != faultLanes) {
                loadUnload(program.loads[sequentialPatterns + 1], sequentialPatterns);
            }
            vectorsRun[word] = vectors;
            for (int c = first; c < last; c++) {
                int lane = c - first;
                detected[c] = found >> lane & 1;
                possible[c] = maybe >> lane & 1;
                detectingPattern[c] = firstPattern[lane];
            }
        }
    });
    if (goodMismatch) fail("sequential grading: the good machine disagrees with the STIL data at " + mismatch);

    int detectedCount = 0, possibleCount = 0;
    for (size_t t = 0; t < targets.size(); t++) {
        Fault &fault = faults.faults[targets[t]];
        if (detected[t]) {
            fault.cls = ClassDT;
            fault.reason = "sequential";
            fault.pattern = detectingPattern[t];
            detectedCount++;
        } else if (possible[t]) {
            fault.cls = ClassPT;
            fault.reason = "sequential";
            possibleCount++;
        }
    }
    sequentialLeft = targetCount - detectedCount - possibleCount;
    long totalVectors = 0;
    for (long v : vectorsRun) totalVectors += v;
    logLine("sequential grading: " + std::to_string(targetCount) + " faults that disturb shifting, " +
            "patterns 1 to " + std::to_string(sequentialPatterns) + " of " + std::to_string(patternCount) + ", " +
            std::to_string(detectedCount) + " detected, " + std::to_string(possibleCount) + " possibly detected, " +
            std::to_string(sequentialLeft) + " left, " + std::to_string(totalVectors) + " vectors in " +
            std::to_string(words) + " words");
    sequentialSeconds = timer.seconds();
    phaseTimes.push_back({"sequential grading", sequentialSeconds});
}

}  // namespace atpg
