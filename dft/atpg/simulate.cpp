// Frame simulation, chain flush and random patterns
#include "simulate.h"

#include <algorithm>
#include <atomic>
#include <chrono>
#include <functional>
#include <thread>

namespace atpg {

Timer::Timer() {
    start = std::chrono::duration<double>(std::chrono::steady_clock::now().time_since_epoch()).count();
}

double Timer::seconds() const {
    return std::chrono::duration<double>(std::chrono::steady_clock::now().time_since_epoch()).count() - start;
}

void runThreads(int threads, const std::function<void(int)> &body) {
    if (threads <= 1) {
        body(0);
        return;
    }
    std::vector<std::thread> pool;
    for (int t = 0; t < threads; t++) pool.emplace_back(body, t);
    for (auto &thread : pool) thread.join();
}

void Frame::setup(const Model &target, FrameMode frameMode) {
    model = &target;
    mode = frameMode;
    fixed.assign(target.nodes.size(), -1);
    freeNodes.clear();
    observed.clear();
    isObserved.assign(target.nodes.size(), 0);
    std::vector<bool> scanIn(target.netlist->ports.size(), false), scanOut(target.netlist->ports.size(), false);
    for (auto &chain : target.chains) {
        scanIn[chain.scanIn] = true;
        scanOut[chain.scanOut] = true;
    }
    const bool releaseHolds =
        mode == FrameConstraint || mode == FrameXSource || mode == FrameMacro || mode == FrameRelease;
    const bool shifting = mode == FrameShift || mode == FrameShiftKnown;
    const bool freeStates = mode == FrameXSource || mode == FrameMacro || mode == FrameRelease || mode == FrameScanAll ||
                            mode == FrameShiftKnown;
    const bool freeMacros = mode == FrameXSource || mode == FrameMacro || mode == FrameRelease || mode == FrameBypass;
    const bool observeMacros = mode == FrameMacro || mode == FrameRelease || mode == FrameBypass;
    for (size_t node = 0; node < target.nodes.size(); node++) {
        const Node &item = target.nodes[node];
        switch (item.kind) {
        case NodeConstant: fixed[node] = static_cast<int8_t>(item.constant); break;
        case NodeClockHigh: fixed[node] = 1; break;
        case NodePort: {
            PortRole role = target.roles[item.port];
            if (role == RoleClock) fixed[node] = 0;
            else if (role == RoleScanEnable && mode != FrameRelease) fixed[node] = shifting ? 1 : 0;
            else if (role == RoleHold) fixed[node] = releaseHolds ? -1 : static_cast<int8_t>(target.holdValue[item.port]);
            else if (role == RoleReset) fixed[node] = releaseHolds ? -1 : 1;
            else if (role == RoleShiftHold && shifting) fixed[node] = static_cast<int8_t>(target.holdValue[item.port]);
            else if (shifting) fixed[node] = scanIn[item.port] ? -1 : 0;
            if (fixed[node] < 0) freeNodes.push_back(static_cast<int>(node));
            break;
        }
        case NodeState:
            if (target.flops[item.flop].scan || freeStates) freeNodes.push_back(static_cast<int>(node));
            else fixed[node] = 2;
            break;
        case NodeMacroOutput:
            if (freeMacros) freeNodes.push_back(static_cast<int>(node));
            else fixed[node] = 2;
            break;
        case NodeGate: break;
        }
    }
    auto observe = [&](int node) {
        if (!isObserved[node]) {
            isObserved[node] = 1;
            observed.push_back(node);
        }
    };
    for (size_t p = 0; p < target.outputNode.size(); p++) {
        if (target.outputNode[p] < 0) continue;
        if (shifting == scanOut[p]) observe(target.outputNode[p]);
    }
    if (!shifting)
        for (auto &flop : target.flops)
            if (flop.scan || mode == FrameScanAll) observe(flop.nextNode);
    if (observeMacros)
        for (int net : target.macroSinks) {
            observe(target.netLow[net]);
            observe(target.netHigh[net]);
        }
    if (mode == FrameMacro || mode == FrameRelease)
        for (auto &flop : target.flops) {
            if (flop.scan) continue;
            const Node &next = target.nodes[flop.nextNode];
            for (int k = 0; k < next.faninCount; k++) observe(target.fanins[next.faninBegin + k]);
        }
}

void Frame::simulate(std::vector<Value> &values) const {
    values.resize(model->nodes.size());
    Value in[64];
    for (int node : model->order) {
        const Node &item = model->nodes[node];
        int8_t v = fixed[node];
        if (item.kind != NodeGate) {
            if (v == 0) values[node] = kZero;
            else if (v == 1) values[node] = kOne;
            else if (v == 2) values[node] = kUnknown;
            continue;
        }
        for (int k = 0; k < item.faninCount; k++) in[k] = values[model->fanins[item.faninBegin + k]];
        values[node] = model->functions[item.function].evaluate(in);
    }
}

FaultPropagator::FaultPropagator(const Model &target, const Frame &view)
    : model(target), frame(view), faulty(target.nodes.size()), changed(target.nodes.size(), 0),
      queued(target.nodes.size(), 0), buckets(target.maxLevel + 2) {}

void FaultPropagator::run(const std::vector<Value> &good, const std::vector<Site> &sites, int stuck,
                          uint64_t &detected, uint64_t &possible) {
    detected = possible = 0;
    epoch++;
    const Value forced = stuck ? kOne : kZero;
    int lowest = model.maxLevel + 1, highest = -1;
    auto schedule = [&](int node) {
        if (queued[node] == epoch) return;
        queued[node] = epoch;
        int level = model.nodes[node].level;
        buckets[level].push_back(node);
        lowest = std::min(lowest, level);
        highest = std::max(highest, level);
    };
    auto observe = [&](int node) {
        if (!frame.isObserved[node]) return;
        const Value &g = good[node], &f = faulty[node];
        detected |= (g.one & f.zero) | (g.zero & f.one);
        possible |= (g.one | g.zero) & ~(f.one | f.zero);
    };
    auto changedTo = [&](int node, const Value &value) {
        faulty[node] = value;
        changed[node] = epoch;
        observe(node);
        const Node &item = model.nodes[node];
        for (int k = 0; k < item.fanoutCount; k++) schedule(model.fanouts[item.fanoutBegin + k]);
    };
    for (auto &site : sites) {
        if (site.slot >= 0) {
            schedule(site.node);
            continue;
        }
        queued[site.node] = epoch;
        if (good[site.node] != forced) changedTo(site.node, forced);
    }
    Value in[64];
    for (int level = lowest; level <= highest; level++) {
        auto &bucket = buckets[level];
        for (size_t b = 0; b < bucket.size(); b++) {
            int node = bucket[b];
            const Node &item = model.nodes[node];
            if (item.kind != NodeGate) continue;
            bool stem = false;
            for (auto &site : sites)
                if (site.node == node && site.slot < 0) stem = true;
            if (stem) continue;
            for (int k = 0; k < item.faninCount; k++) {
                int source = model.fanins[item.faninBegin + k];
                in[k] = changed[source] == epoch ? faulty[source] : good[source];
            }
            for (auto &site : sites)
                if (site.node == node && site.slot >= 0) in[site.slot] = forced;
            Value out = model.functions[item.function].evaluate(in);
            if (out != good[node]) changedTo(node, out);
        }
        bucket.clear();
    }
}

namespace {

// backward structural cone marks
void markCone(const Model &model, std::vector<uint8_t> &mark, std::vector<int> work) {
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

void Engine::chainTest() {
    Timer timer;
    shift.setup(model, FrameShift);
    Frame shiftKnown;
    shiftKnown.setup(model, FrameShiftKnown);
    const int length = model.chainLength;
    const int vectors = 2 * length;
    const size_t nodeCount = model.nodes.size();
    const size_t stride = (nodeCount * 2 + 63) / 64;
    std::vector<int> scanFlops, allFlops;
    for (size_t f = 0; f < model.flops.size(); f++) {
        allFlops.push_back(static_cast<int>(f));
        if (model.flops[f].scan) scanFlops.push_back(static_cast<int>(f));
    }
    auto flushBit = [](int vector) { return (vector % 4) >= 2; };
    auto goodIn = [](const uint64_t *row, int node) {
        uint64_t code = row[node >> 5] >> (2 * (node & 31)) & 3;
        return Value{code == 2 ? ~0ull : 0, code == 1 ? ~0ull : 0};
    };

    // base cone: everything the shift path, clocks, scan enables and resets depend on
    std::vector<uint8_t> base(nodeCount, 0);
    std::vector<int> seeds;
    for (auto &chain : model.chains) {
        base[model.outputNode[chain.scanOut]] = 1;
        seeds.push_back(model.outputNode[chain.scanOut]);
    }
    for (int f : scanFlops) {
        const Flop &flop = model.flops[f];
        base[flop.nextNode] = 1;
        const Node &next = model.nodes[flop.nextNode];
        for (int k = 0; k < next.faninCount; k++) {
            int pin = model.faninPins[next.faninBegin + k];
            int source = model.fanins[next.faninBegin + k];
            if (pin == flop.pinData || base[source]) continue;
            base[source] = 1;
            seeds.push_back(source);
        }
    }
    markCone(model, base, seeds);

    // with known start states, non-scan flops in that cone keep a state of their own
    std::vector<uint8_t> knownBase = base;
    while (true) {
        std::vector<int> more;
        for (auto &flop : model.flops)
            if (!flop.scan && knownBase[flop.stateNode] && !knownBase[flop.nextNode]) {
                knownBase[flop.nextNode] = 1;
                more.push_back(flop.nextNode);
            }
        if (more.empty()) break;
        markCone(model, knownBase, more);
    }

    // words of faults that first reach nearby flops of one chain keep each word's event region small
    std::vector<int> candidates;
    std::vector<long> firstReached(faults.faults.size(), 0);
    {
        std::vector<uint32_t> seen(nodeCount, 0);
        uint32_t epoch = 0;
        for (int f : faults.representatives) {
            if (!faults.faults[f].chainCandidate) continue;
            candidates.push_back(f);
            const Fault &fault = faults.faults[f];
            epoch++;
            std::vector<int> frontier;
            for (auto &site : model.sites(fault.instance, fault.pin, fault.port))
                if (seen[site.node] != epoch) {
                    seen[site.node] = epoch;
                    frontier.push_back(site.node);
                }
            long key = static_cast<long>(model.chains.size()) << 20;
            for (size_t head = 0; head < frontier.size() && head < 4096; head++) {
                const Node &item = model.nodes[frontier[head]];
                if (item.flop >= 0 && item.kind == NodeGate && model.flops[item.flop].scan) {
                    const Flop &flop = model.flops[item.flop];
                    key = (static_cast<long>(flop.chain) << 20) + flop.position;
                    break;
                }
                for (int k = 0; k < item.fanoutCount; k++) {
                    int target = model.fanouts[item.fanoutBegin + k];
                    if (seen[target] != epoch && base[target]) {
                        seen[target] = epoch;
                        frontier.push_back(target);
                    }
                }
            }
            firstReached[f] = key;
        }
        std::stable_sort(candidates.begin(), candidates.end(),
                         [&](int a, int b) { return firstReached[a] < firstReached[b]; });
    }

    // one flush from a start state (-1 unknown, 0 or 1 in every flop), 64 faults a word
    struct FlushResult {
        std::vector<uint8_t> detected, disturbed, possible;
    };
    auto flush = [&](const std::vector<int> &targets, int start) {
        const Frame &frame = start < 0 ? shift : shiftKnown;
        const std::vector<int> &tracked = start < 0 ? scanFlops : allFlops;
        const std::vector<uint8_t> &cone = start < 0 ? base : knownBase;
        const Value initial = start < 0 ? kUnknown : start ? kOne : kZero;

        // good machine, stored at two bits a node for every vector
        std::vector<uint64_t> store(stride * vectors, 0);
        {
            std::vector<Value> good(nodeCount, kUnknown);
            std::vector<Value> state(model.flops.size(), initial);
            for (int vector = 0; vector < vectors; vector++) {
                for (int f : tracked) good[model.flops[f].stateNode] = state[f];
                for (auto &chain : model.chains) good[model.portNode[chain.scanIn]] = flushBit(vector) ? kOne : kZero;
                frame.simulate(good);
                uint64_t *row = &store[stride * vector];
                for (size_t node = 0; node < nodeCount; node++) {
                    uint64_t code = (good[node].one & 1) ? 2 : (good[node].zero & 1) ? 1 : 0;
                    row[node / 32] |= code << (2 * (node % 32));
                }
                for (int f : tracked) state[f] = good[model.flops[f].nextNode];
            }
        }

        // the good machine must shift the flush pattern through every chain
        for (size_t c = 0; c < model.chains.size(); c++) {
            const Chain &chain = model.chains[c];
            int size = static_cast<int>(chain.flops.size());
            bool parity = model.flops[chain.flops.back()].inverted ^ chain.outputInverted;
            for (int vector = length; vector < vectors; vector++) {
                bool bit = flushBit(vector - size) ^ parity;
                Value v = goodIn(&store[stride * vector], model.outputNode[chain.scanOut]);
                if (!((bit && (v.one & 1)) || (!bit && (v.zero & 1))))
                    fail("chain " + std::to_string(c) + " does not shift the flush pattern in the good machine (vector " +
                         std::to_string(vector) + ")");
            }
        }

        const int perWord = 64;
        const int words = (static_cast<int>(targets.size()) + perWord - 1) / perWord;
        FlushResult result;
        result.detected.assign(targets.size(), 0);
        result.disturbed.assign(targets.size(), 0);
        result.possible.assign(targets.size(), 0);
        std::atomic<int> nextWord{0};
        runThreads(options.threads, [&](int) {
            std::vector<Value> faulty(nodeCount, kUnknown);
            std::vector<uint32_t> dirty(nodeCount, 0), queued(nodeCount, 0);
            uint32_t stamp = 0;
            std::vector<std::vector<int>> buckets(model.maxLevel + 2);
            std::vector<std::vector<std::pair<int, uint64_t>>> branch(nodeCount);
            std::vector<uint64_t> stem0(nodeCount, 0), stem1(nodeCount, 0);
            std::vector<uint8_t> needed;
            std::vector<uint8_t> forward(nodeCount, 0);
            std::vector<Value> state(model.flops.size(), kUnknown);
            std::vector<int> differing, nextDiffering;
            Value in[64];
            while (true) {
                int word = nextWord++;
                if (word >= words) break;
                int first = word * perWord;
                int last = std::min<int>(first + perWord, static_cast<int>(targets.size()));
                std::vector<int> touched;

                // sites of this word's faults, and the data cones their scan-enable effects open
                std::fill(forward.begin(), forward.end(), 0);
                std::vector<int> work;
                for (int c = first; c < last; c++) {
                    const Fault &fault = faults.faults[targets[c]];
                    uint64_t bit = 1ull << (c - first);
                    for (auto &site : model.sites(fault.instance, fault.pin, fault.port)) {
                        touched.push_back(site.node);
                        if (site.slot < 0) {
                            (fault.stuck ? stem1 : stem0)[site.node] |= bit;
                            if (!forward[site.node]) { forward[site.node] = 1; work.push_back(site.node); }
                        } else {
                            bool merged = false;
                            for (auto &item : branch[site.node])
                                if (item.first == site.slot * 2 + fault.stuck) { item.second |= bit; merged = true; }
                            if (!merged) branch[site.node].push_back({site.slot * 2 + fault.stuck, bit});
                            if (!forward[site.node]) { forward[site.node] = 2; work.push_back(site.node); }
                        }
                    }
                }
                std::sort(touched.begin(), touched.end());
                touched.erase(std::unique(touched.begin(), touched.end()), touched.end());
                while (!work.empty()) {
                    int node = work.back();
                    work.pop_back();
                    const Node &item = model.nodes[node];
                    for (int k = 0; k < item.fanoutCount; k++) {
                        int target = model.fanouts[item.fanoutBegin + k];
                        if (!forward[target]) { forward[target] = 1; work.push_back(target); }
                    }
                }
                needed = cone;
                std::vector<int> dataSeeds;
                for (int f : scanFlops) {
                    const Flop &flop = model.flops[f];
                    const Node &next = model.nodes[flop.nextNode];
                    bool opened = forward[flop.nextNode] == 2;
                    for (int k = 0; k < next.faninCount; k++)
                        if (model.faninPins[next.faninBegin + k] == flop.pinScanEnable && forward[model.fanins[next.faninBegin + k]])
                            opened = true;
                    if (!opened) continue;
                    for (int k = 0; k < next.faninCount; k++) {
                        int source = model.fanins[next.faninBegin + k];
                        if (model.faninPins[next.faninBegin + k] == flop.pinData && !needed[source]) {
                            needed[source] = 1;
                            dataSeeds.push_back(source);
                        }
                    }
                }
                markCone(model, needed, dataSeeds);

                uint64_t active = (last - first == 64) ? ~0ull : ((1ull << (last - first)) - 1);
                uint64_t detected = 0, disturbed = 0, possible = 0;
                differing.clear();
                nextDiffering.clear();
                for (int f : tracked) state[f] = initial;
                for (int vector = 0; vector < vectors; vector++) {
                    const uint64_t *row = &store[stride * vector];
                    stamp++;
                    int lowest = model.maxLevel + 1, highest = -1;
                    auto schedule = [&](int node) {
                        if (queued[node] == stamp || !needed[node]) return;
                        queued[node] = stamp;
                        int level = model.nodes[node].level;
                        buckets[level].push_back(node);
                        lowest = std::min(lowest, level);
                        highest = std::max(highest, level);
                    };
                    auto setFaulty = [&](int node, const Value &value) {
                        faulty[node] = value;
                        dirty[node] = stamp;
                        const Node &item = model.nodes[node];
                        for (int k = 0; k < item.fanoutCount; k++) schedule(model.fanouts[item.fanoutBegin + k]);
                    };
                    for (int f : differing) {
                        int node = model.flops[f].stateNode;
                        if (state[f] != goodIn(row, node)) setFaulty(node, state[f]);
                    }
                    for (int node : touched) {
                        if (model.nodes[node].kind == NodeGate) {
                            schedule(node);
                            continue;
                        }
                        Value value = dirty[node] == stamp ? faulty[node] : goodIn(row, node);
                        uint64_t s0 = stem0[node], s1 = stem1[node];
                        value = {(value.one & ~s0) | s1, (value.zero & ~s1) | s0};
                        if (value != goodIn(row, node)) setFaulty(node, value);
                    }
                    for (int level = lowest; level <= highest; level++) {
                        auto &bucket = buckets[level];
                        for (size_t b = 0; b < bucket.size(); b++) {
                            int node = bucket[b];
                            const Node &item = model.nodes[node];
                            if (item.kind != NodeGate) continue;
                            for (int k = 0; k < item.faninCount; k++) {
                                int source = model.fanins[item.faninBegin + k];
                                in[k] = dirty[source] == stamp ? faulty[source] : goodIn(row, source);
                            }
                            for (auto &entry : branch[node]) {
                                Value &v = in[entry.first / 2];
                                if (entry.first & 1) { v.one |= entry.second; v.zero &= ~entry.second; }
                                else { v.zero |= entry.second; v.one &= ~entry.second; }
                            }
                            Value out = model.functions[item.function].evaluate(in);
                            uint64_t s0 = stem0[node], s1 = stem1[node];
                            out = {(out.one & ~s0) | s1, (out.zero & ~s1) | s0};
                            if (out != goodIn(row, node)) {
                                setFaulty(node, out);
                                if (item.flop >= 0) nextDiffering.push_back(item.flop);
                            }
                        }
                        bucket.clear();
                    }

                    // strobe at the scan outputs
                    if (vector >= length)
                        for (auto &chain : model.chains) {
                            int node = model.outputNode[chain.scanOut];
                            if (dirty[node] != stamp) continue;
                            Value g = goodIn(row, node), v = faulty[node];
                            detected |= ((g.one & v.zero) | (g.zero & v.one)) & active;
                            possible |= (g.one | g.zero) & ~(v.one | v.zero) & active;
                        }

                    // the next vector's edge
                    for (int f : nextDiffering) {
                        int node = model.flops[f].nextNode;
                        Value g = goodIn(row, node), v = faulty[node];
                        if (model.flops[f].scan) disturbed |= ((v.one ^ g.one) | (v.zero ^ g.zero)) & active;
                        state[f] = v;
                    }
                    differing.swap(nextDiffering);
                    nextDiffering.clear();
                    if ((detected & active) == active) break;
                }
                for (int c = first; c < last; c++) {
                    uint64_t bit = 1ull << (c - first);
                    result.detected[c] = (detected & bit) != 0;
                    result.disturbed[c] = (disturbed & bit) != 0;
                    result.possible[c] = (possible & bit) != 0;
                }
                for (int node : touched) {
                    stem0[node] = stem1[node] = 0;
                    branch[node].clear();
                }
            }
        });
        return result;
    };

    FlushResult unknown = flush(candidates, -1);

    // faults the unknown start hides: detected from an all-0 start and from an all-1 start alike
    std::vector<int> hidden;
    for (size_t c = 0; c < candidates.size(); c++)
        if (!unknown.detected[c]) hidden.push_back(static_cast<int>(c));
    std::vector<int> hiddenFaults;
    for (int c : hidden) hiddenFaults.push_back(candidates[c]);
    FlushResult zeros = flush(hiddenFaults, 0);
    FlushResult ones = flush(hiddenFaults, 1);
    std::vector<uint8_t> implied(candidates.size(), 0);
    for (size_t h = 0; h < hidden.size(); h++)
        if (zeros.detected[h] && ones.detected[h]) implied[hidden[h]] = 1;

    int detectedCount = 0, impliedCount = 0, shiftCount = 0, possibleCount = 0;
    for (size_t c = 0; c < candidates.size(); c++) {
        Fault &fault = faults.faults[candidates[c]];
        if (unknown.detected[c] || implied[c]) {
            fault.cls = ClassDT;
            fault.reason = unknown.detected[c] ? "chain" : "chain-implied";
            fault.pattern = 0;
            (unknown.detected[c] ? detectedCount : impliedCount)++;
        } else if (unknown.possible[c]) {
            fault.cls = ClassPT;
            fault.reason = "chain";
            possibleCount++;
        } else if (unknown.disturbed[c]) {
            fault.cls = ClassND;
            fault.reason = "shift";
            shiftCount++;
        }
    }
    logLine("chain test: " + std::to_string(candidates.size()) + " candidate faults, " + std::to_string(detectedCount) +
            " detected, " + std::to_string(impliedCount) + " detected from both all-0 and all-1 start states, " +
            std::to_string(possibleCount) + " possibly detected (X at a strobe), " + std::to_string(shiftCount) +
            " disturb shift otherwise (collapsed)");
    phaseTimes.push_back({"chain test", timer.seconds()});
}

void Engine::randomPatterns() {
    Timer timer;
    capture.setup(model, FrameCapture);
    Random random(options.seed);
    std::vector<Value> good(model.nodes.size());
    std::vector<std::unique_ptr<FaultPropagator>> propagators;
    for (int t = 0; t < options.threads; t++) propagators.push_back(std::make_unique<FaultPropagator>(model, capture));
    std::vector<std::vector<Site>> sites(faults.faults.size());
    for (int f : faults.representatives) {
        const Fault &fault = faults.faults[f];
        sites[f] = model.sites(fault.instance, fault.pin, fault.port);
    }

    int quietWords = 0;
    int totalDetected = 0;
    for (int word = 0; word < options.randomWords; word++) {
        std::vector<int> targets;
        for (int f : faults.representatives)
            if (faults.faults[f].cls == ClassNone) targets.push_back(f);
        if (targets.empty()) break;
        std::vector<uint64_t> words(capture.freeNodes.size());
        for (size_t i = 0; i < capture.freeNodes.size(); i++) {
            words[i] = random.next();
            good[capture.freeNodes[i]] = {words[i], ~words[i]};
        }
        capture.simulate(good);
        std::vector<uint64_t> detected(targets.size()), possible(targets.size());
        runThreads(options.threads, [&](int thread) {
            size_t begin = targets.size() * thread / options.threads;
            size_t end = targets.size() * (thread + 1) / options.threads;
            for (size_t t = begin; t < end; t++) {
                const Fault &fault = faults.faults[targets[t]];
                propagators[thread]->run(good, sites[targets[t]], fault.stuck, detected[t], possible[t]);
            }
        });
        uint64_t keep = 0;
        int fresh = 0;
        for (size_t t = 0; t < targets.size(); t++)
            if (detected[t]) {
                keep |= detected[t] & (~detected[t] + 1);
                fresh++;
            }
        std::vector<int> number(64, -1);
        for (int bit = 0; bit < 64; bit++) {
            if (!(keep >> bit & 1)) continue;
            Pattern pattern;
            pattern.free.resize(capture.freeNodes.size());
            for (size_t i = 0; i < capture.freeNodes.size(); i++) pattern.free[i] = words[i] >> bit & 1;
            patterns.push_back(pattern);
            number[bit] = static_cast<int>(patterns.size());
        }
        for (size_t t = 0; t < targets.size(); t++) {
            Fault &fault = faults.faults[targets[t]];
            if (detected[t]) {
                fault.cls = ClassDT;
                fault.reason = "capture";
                fault.pattern = number[__builtin_ctzll(detected[t])];
            } else if (possible[t] & keep) {
                fault.possible = true;
            }
        }
        totalDetected += fresh;
        logLine("random word " + std::to_string(word) + ": " + std::to_string(fresh) + " detected, " +
                std::to_string(__builtin_popcountll(keep)) + " patterns kept, " + std::to_string(targets.size() - fresh) +
                " left");
        if (fresh < 16) quietWords++;
        else quietWords = 0;
        if (quietWords >= 2) break;
    }
    logLine("random patterns: " + std::to_string(patterns.size()) + " patterns detect " + std::to_string(totalDetected) +
            " faults (collapsed)");
    phaseTimes.push_back({"random patterns", timer.seconds()});
}

void Engine::compactPatterns() {
    Timer timer;
    std::vector<std::unique_ptr<FaultPropagator>> propagators;
    for (int t = 0; t < options.threads; t++) propagators.push_back(std::make_unique<FaultPropagator>(model, capture));
    std::vector<std::vector<Site>> sites(faults.faults.size());
    std::vector<int> detectedFaults, possibleFaults;
    for (int f : faults.representatives) {
        const Fault &fault = faults.faults[f];
        // an aborted search leaves its fault out of the rounds that follow, so the final set is graded again
        bool open = fault.cls == ClassNone || (fault.cls == ClassND && fault.reason == "aborted");
        if (fault.cls == ClassDT && fault.reason == "capture") detectedFaults.push_back(f);
        else if (fault.cls != ClassDT && (fault.possible || open)) possibleFaults.push_back(f);
        else continue;
        sites[f] = model.sites(fault.instance, fault.pin, fault.port);
    }
    std::vector<Value> good(model.nodes.size());
    auto load = [&](const std::vector<Pattern> &set, size_t start, size_t count) {
        for (size_t i = 0; i < capture.freeNodes.size(); i++) {
            uint64_t one = 0;
            for (size_t b = 0; b < count; b++) one |= static_cast<uint64_t>(set[start + b].free[i]) << b;
            uint64_t valid = count == 64 ? ~0ull : ((1ull << count) - 1);
            good[capture.freeNodes[i]] = {one & valid, ~one & valid};
        }
        capture.simulate(good);
    };
    auto simulate = [&](const std::vector<int> &targets, std::vector<uint64_t> &detected, std::vector<uint64_t> &possible) {
        detected.assign(targets.size(), 0);
        possible.assign(targets.size(), 0);
        runThreads(options.threads, [&](int thread) {
            size_t begin = targets.size() * thread / options.threads;
            size_t end = targets.size() * (thread + 1) / options.threads;
            for (size_t t = begin; t < end; t++)
                propagators[thread]->run(good, sites[targets[t]], faults.faults[targets[t]].stuck, detected[t], possible[t]);
        });
    };

    // reverse order: a pattern stays when it detects a fault that no later pattern kept so far detects
    std::vector<uint8_t> keep(patterns.size(), 0);
    std::vector<int> remaining = detectedFaults;
    std::vector<uint64_t> detected, possible;
    for (long end = static_cast<long>(patterns.size()); end > 0 && !remaining.empty(); end -= 64) {
        size_t start = static_cast<size_t>(std::max(0L, end - 64));
        size_t count = static_cast<size_t>(end) - start;
        load(patterns, start, count);
        simulate(remaining, detected, possible);
        std::vector<int> next;
        for (size_t t = 0; t < remaining.size(); t++) {
            if (!detected[t]) {
                next.push_back(remaining[t]);
                continue;
            }
            keep[start + 63 - __builtin_clzll(detected[t])] = 1;
        }
        remaining.swap(next);
    }
    if (!remaining.empty()) fail("compaction: " + std::to_string(remaining.size()) + " detected faults are not detected by any pattern");
    std::vector<Pattern> kept;
    for (size_t p = 0; p < patterns.size(); p++)
        if (keep[p]) kept.push_back(patterns[p]);
    size_t before = patterns.size();
    patterns.swap(kept);

    // forward order: first detecting pattern of every fault, and the possible detections of the rest
    for (int f : possibleFaults) faults.faults[f].possible = false;
    remaining = detectedFaults;
    remaining.insert(remaining.end(), possibleFaults.begin(), possibleFaults.end());
    std::vector<uint8_t> found(faults.faults.size(), 0);
    int late = 0;
    for (size_t start = 0; start < patterns.size(); start += 64) {
        size_t count = std::min<size_t>(64, patterns.size() - start);
        load(patterns, start, count);
        simulate(remaining, detected, possible);
        std::vector<int> next;
        for (size_t t = 0; t < remaining.size(); t++) {
            Fault &fault = faults.faults[remaining[t]];
            if (possible[t]) fault.possible = true;
            if (detected[t] && fault.cls == ClassDT && !found[remaining[t]]) {
                found[remaining[t]] = 1;
                fault.pattern = static_cast<int>(start) + 1 + __builtin_ctzll(detected[t]);
                continue;
            }
            if (detected[t] && fault.cls != ClassDT) {
                late++;
                fault.cls = ClassDT;
                fault.reason = "capture";
                fault.pattern = static_cast<int>(start) + 1 + __builtin_ctzll(detected[t]);
                found[remaining[t]] = 1;
                continue;
            }
            next.push_back(remaining[t]);
        }
        remaining.swap(next);
    }
    for (int f : detectedFaults)
        if (!found[f]) fail("compaction lost the detection of " + faults.siteName(model, f));
    logLine("compaction: " + std::to_string(before) + " patterns reduced to " + std::to_string(patterns.size()) + ", " +
            std::to_string(late) + " faults without a test so far detected by the final set (collapsed)");
    phaseTimes.push_back({"compaction", timer.seconds()});
}

}  // namespace atpg
