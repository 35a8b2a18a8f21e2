// Deterministic test generation: PODEM on the capture frame, good machine in bit 0, faulty machine in bit 1
#include "simulate.h"

#include <algorithm>
#include <climits>
#include <iomanip>
#include <sstream>

namespace atpg {

namespace {

constexpr int kInfinite = 1 << 28;

enum SearchResult { Found, Untestable, Aborted };

struct Costs {
    std::vector<int> control[2];
    std::vector<int> distance;
};

Costs computeCosts(const Model &model, const Frame &frame) {
    Costs costs;
    costs.control[0].assign(model.nodes.size(), kInfinite);
    costs.control[1].assign(model.nodes.size(), kInfinite);
    costs.distance.assign(model.nodes.size(), kInfinite);
    for (int node : model.order) {
        const Node &item = model.nodes[node];
        if (item.kind != NodeGate) {
            int8_t v = frame.fixed[node];
            if (v < 0) costs.control[0][node] = costs.control[1][node] = 1;
            else if (v == 0) costs.control[0][node] = 0;
            else if (v == 1) costs.control[1][node] = 0;
            continue;
        }
        const Function &function = model.functions[item.function];
        for (int v = 0; v < 2; v++) {
            long best = kInfinite;
            for (auto &cube : function.cubes[v]) {
                long sum = 0;
                for (int k = 0; k < item.faninCount && sum < kInfinite; k++)
                    if (cube.first >> k & 1) sum += costs.control[cube.second >> k & 1][model.fanins[item.faninBegin + k]];
                best = std::min(best, sum);
            }
            costs.control[v][node] = static_cast<int>(std::min<long>(kInfinite, best + 1));
        }
    }
    for (auto it = model.order.rbegin(); it != model.order.rend(); ++it) {
        int node = *it;
        if (frame.isObserved[node]) costs.distance[node] = 0;
        const Node &item = model.nodes[node];
        for (int k = 0; k < item.fanoutCount; k++)
            costs.distance[node] = std::min(costs.distance[node], costs.distance[model.fanouts[item.fanoutBegin + k]] + 1);
    }
    return costs;
}

inline int goodOf(const Value &v) { return (v.one & 1) ? 1 : (v.zero & 1) ? 0 : 2; }
inline int faultyOf(const Value &v) { return (v.one & 2) ? 1 : (v.zero & 2) ? 0 : 2; }
inline bool isD(const Value &v) {
    int g = goodOf(v), f = faultyOf(v);
    return g != 2 && f != 2 && g != f;
}

struct Search {
    const Model &model;
    const Frame &frame;
    Costs costs;
    std::vector<Value> values;
    std::vector<int> freeIndex;
    std::vector<std::vector<int>> buckets;
    std::vector<uint32_t> queued;
    uint32_t epoch = 0;
    std::vector<Site> sites;
    int stuck = 0;
    std::vector<int> dNodes;
    std::vector<uint8_t> inDList;
    std::vector<int> stemMark;
    std::vector<int> assigned;    // free nodes set, in order
    long backtracks = 0;

    Search(const Model &target, const Frame &view)
        : model(target), frame(view), costs(computeCosts(target, view)), freeIndex(target.nodes.size(), -1),
          buckets(target.maxLevel + 2), queued(target.nodes.size(), 0), inDList(target.nodes.size(), 0),
          stemMark(target.nodes.size(), 0) {
        for (size_t i = 0; i < frame.freeNodes.size(); i++) freeIndex[frame.freeNodes[i]] = static_cast<int>(i);
        values.assign(model.nodes.size(), kUnknown);
        frame.simulate(values);
        for (auto &value : values) {
            // replicate bit 0 into bit 1: no fault yet
            value.one = (value.one & 1) ? 3 : 0;
            value.zero = (value.zero & 1) ? 3 : 0;
        }
    }

    Value evaluate(int node) {
        const Node &item = model.nodes[node];
        Value in[64];
        for (int k = 0; k < item.faninCount; k++) in[k] = values[model.fanins[item.faninBegin + k]];
        for (auto &site : sites)
            if (site.node == node && site.slot >= 0) {
                Value &v = in[site.slot];
                if (stuck) { v.one |= 2; v.zero &= ~2ull; }
                else { v.zero |= 2; v.one &= ~2ull; }
            }
        Value out = model.functions[item.function].evaluate(in);
        out.one &= 3;
        out.zero &= 3;
        return out;
    }

    static Value inputValue(int value) { return value == 0 ? Value{0, 3} : value == 1 ? Value{3, 0} : Value{0, 0}; }

    Value withStem(int node, Value v) {
        if (stemMark[node]) {
            if (stuck) { v.one |= 2; v.zero &= ~2ull; }
            else { v.zero |= 2; v.one &= ~2ull; }
        }
        return v;
    }

    void propagate(std::vector<int> &start) {
        epoch++;
        int lowest = INT_MAX, highest = -1;
        auto schedule = [&](int node) {
            if (queued[node] == epoch) return;
            queued[node] = epoch;
            int level = model.nodes[node].level;
            buckets[level].push_back(node);
            lowest = std::min(lowest, level);
            highest = std::max(highest, level);
        };
        for (int node : start) schedule(node);
        for (int level = lowest; level <= highest; level++) {
            auto &bucket = buckets[level];
            for (size_t b = 0; b < bucket.size(); b++) {
                int node = bucket[b];
                const Node &item = model.nodes[node];
                Value out;
                if (item.kind == NodeGate) out = withStem(node, evaluate(node));
                else out = withStem(node, values[node]);
                // inputs always pass the event on, since their value was set before the call
                if (out == values[node] && item.kind == NodeGate) continue;
                values[node] = out;
                if (isD(out) && !inDList[node]) {
                    inDList[node] = 1;
                    dNodes.push_back(node);
                }
                for (int k = 0; k < item.fanoutCount; k++) schedule(model.fanouts[item.fanoutBegin + k]);
            }
            bucket.clear();
        }
    }

    std::vector<uint32_t> coneMark;
    uint32_t coneEpoch = 0;

    void markCone() {
        if (coneMark.empty()) coneMark.assign(model.nodes.size(), 0);
        coneEpoch++;
        std::vector<int> work;
        for (auto &site : sites) work.push_back(site.node);
        while (!work.empty()) {
            int node = work.back();
            work.pop_back();
            if (coneMark[node] == coneEpoch) continue;
            coneMark[node] = coneEpoch;
            const Node &item = model.nodes[node];
            for (int k = 0; k < item.fanoutCount; k++) work.push_back(model.fanouts[item.fanoutBegin + k]);
        }
    }

    void setFault(const std::vector<Site> &newSites, int newStuck) {
        std::vector<int> start;
        for (auto &site : sites) {
            stemMark[site.node] = 0;
            start.push_back(site.node);
        }
        sites.clear();
        // clear the old effect first, so that bit 1 follows bit 0 again
        if (!start.empty()) {
            for (int node : start)
                if (model.nodes[node].kind != NodeGate) {
                    Value &v = values[node];
                    v.one = (v.one & 1) ? 3 : 0;
                    v.zero = (v.zero & 1) ? 3 : 0;
                }
            propagate(start);
        }
        for (int node : dNodes) inDList[node] = 0;
        dNodes.clear();
        sites = newSites;
        stuck = newStuck;
        markCone();
        start.clear();
        for (auto &site : sites) {
            if (site.slot < 0) stemMark[site.node] = 1;
            start.push_back(site.node);
        }
        propagate(start);
        for (auto &site : sites)
            if (isD(values[site.node]) && !inDList[site.node]) {
                inDList[site.node] = 1;
                dNodes.push_back(site.node);
            }
    }

    void assign(int node, int value) {
        values[node] = withStem(node, inputValue(value));
        std::vector<int> start{node};
        propagate(start);
    }

    bool detected() {
        for (int node : dNodes)
            if (frame.isObserved[node] && isD(values[node])) return true;
        return false;
    }

    int siteSignal(const Site &site) {
        return site.slot < 0 ? site.node : model.fanins[model.nodes[site.node].faninBegin + site.slot];
    }

    // nodes where the search goes on when no objective can be named
    std::vector<int> pending;

    // objective node and value; false when no objective was found, and then the branch is dead if pending is empty
    bool objective(int &node, int &value) {
        pending.clear();
        bool anyActive = false, anyOpen = false;
        int openSignal = -1;
        for (auto &site : sites) {
            int signal = siteSignal(site);
            int g = goodOf(values[signal]);
            if (g == 2) {
                if (!anyOpen && costs.control[1 - stuck][signal] < kInfinite) {
                    anyOpen = true;
                    openSignal = signal;
                }
            } else if (g != stuck) anyActive = true;
        }
        if (!anyActive) {
            if (!anyOpen) return false;
            node = openSignal;
            value = 1 - stuck;
            pending.push_back(openSignal);
            return true;
        }

        // D-frontier
        std::vector<int> frontier;
        auto consider = [&](int gate) {
            const Value &v = values[gate];
            if (model.nodes[gate].kind != NodeGate) return;
            if (goodOf(v) != 2 && faultyOf(v) != 2) return;
            if (costs.distance[gate] >= kInfinite) return;
            frontier.push_back(gate);
        };
        size_t keep = 0;
        for (size_t i = 0; i < dNodes.size(); i++) {
            int d = dNodes[i];
            if (!isD(values[d])) {
                inDList[d] = 0;
                continue;
            }
            dNodes[keep++] = d;
            const Node &item = model.nodes[d];
            for (int k = 0; k < item.fanoutCount; k++) consider(model.fanouts[item.fanoutBegin + k]);
        }
        dNodes.resize(keep);
        for (auto &site : sites)
            if (site.slot >= 0) {
                int g = goodOf(values[siteSignal(site)]);
                if (g != 2 && g != stuck) consider(site.node);
            }
        if (frontier.empty()) return false;

        // keep the gates that still have a path of unknown values to an observation point
        xPathEpoch++;
        std::vector<int> reachable;
        for (int gate : frontier)
            if (xPath(gate)) {
                reachable.push_back(gate);
                // marks left by a search that succeeded are not proofs, so they must not hide the next gate
                xPathEpoch++;
            }
        frontier.swap(reachable);
        if (frontier.empty()) return false;
        std::sort(frontier.begin(), frontier.end());
        frontier.erase(std::unique(frontier.begin(), frontier.end()), frontier.end());
        std::stable_sort(frontier.begin(), frontier.end(),
                         [&](int a, int b) { return costs.distance[a] < costs.distance[b]; });

        for (int gate : frontier) {
            const Node &item = model.nodes[gate];
            const Function &function = model.functions[item.function];
            Value in[64];
            std::vector<int> open;
            for (int k = 0; k < item.faninCount; k++) {
                in[k] = values[model.fanins[item.faninBegin + k]];
                if (goodOf(in[k]) == 2) open.push_back(k);
            }
            for (auto &site : sites)
                if (site.node == gate && site.slot >= 0) {
                    Value &v = in[site.slot];
                    if (stuck) { v.one |= 2; v.zero &= ~2ull; }
                    else { v.zero |= 2; v.one &= ~2ull; }
                }
            if (open.empty() || open.size() > 12) {
                if (canCarry(gate, in)) pending.push_back(gate);
                continue;
            }
            // try completions in order of cost, one word of 64 at a time
            int combinations = 1 << open.size();
            int bestCombination = -1;
            long bestCost = LONG_MAX;
            for (int base = 0; base < combinations; base += 32) {
                Value trial[64];
                for (int k = 0; k < item.faninCount; k++) {
                    // completion c uses bit 2c for the good machine and bit 2c+1 for the faulty one
                    uint64_t one = 0, zero = 0;
                    auto position = std::find(open.begin(), open.end(), k);
                    for (int c = 0; c < 32 && base + c < combinations; c++) {
                        int g = goodOf(in[k]), f = faultyOf(in[k]);
                        if (position != open.end()) {
                            int bit = (base + c) >> (position - open.begin()) & 1;
                            g = bit;
                            if (f == 2) f = bit;
                        }
                        uint64_t goodBit = 1ull << (2 * c), faultyBit = 2ull << (2 * c);
                        if (g == 1) one |= goodBit;
                        if (g == 0) zero |= goodBit;
                        if (f == 1) one |= faultyBit;
                        if (f == 0) zero |= faultyBit;
                    }
                    trial[k] = {one, zero};
                }
                Value out = function.evaluate(trial);
                for (int c = 0; c < 32 && base + c < combinations; c++) {
                    int g = (out.one >> (2 * c) & 1) ? 1 : (out.zero >> (2 * c) & 1) ? 0 : 2;
                    int f = (out.one >> (2 * c + 1) & 1) ? 1 : (out.zero >> (2 * c + 1) & 1) ? 0 : 2;
                    if (g == 2 || f == 2 || g == f) continue;
                    long cost = 0;
                    for (size_t o = 0; o < open.size(); o++) {
                        int bit = (base + c) >> o & 1;
                        cost += costs.control[bit][model.fanins[item.faninBegin + open[o]]];
                    }
                    if (cost < bestCost) {
                        bestCost = cost;
                        bestCombination = base + c;
                    }
                }
            }
            if (bestCombination < 0 || bestCost >= kInfinite) {
                if (canCarry(gate, in)) pending.push_back(gate);
                continue;
            }
            int chosen = -1, chosenCost = -1;
            for (size_t o = 0; o < open.size(); o++) {
                int bit = bestCombination >> o & 1;
                int cost = costs.control[bit][model.fanins[item.faninBegin + open[o]]];
                if (cost > chosenCost) {
                    chosenCost = cost;
                    chosen = static_cast<int>(o);
                }
            }
            node = model.fanins[item.faninBegin + open[chosen]];
            value = bestCombination >> chosen & 1;
            pending.push_back(gate);
            return true;
        }
        return false;
    }

    // Whether any later values of the gate's inputs give a D at its output. An input X in both machines
    // takes the same value in both unless it lies in the fault's cone. A gate that fails this can never
    // carry the fault effect, so a branch whose frontier holds only such gates is dead.
    bool canCarry(int gate, const Value *in) {
        const Node &item = model.nodes[gate];
        std::vector<std::pair<int, int>> rails;    // input, 1 good, 2 faulty, 3 both alike
        for (int k = 0; k < item.faninCount; k++) {
            int g = goodOf(in[k]), f = faultyOf(in[k]);
            int source = model.fanins[item.faninBegin + k];
            if (g == 2 && f == 2 && coneMark[source] != coneEpoch) rails.push_back({k, 3});
            else {
                if (g == 2) rails.push_back({k, 1});
                if (f == 2) rails.push_back({k, 2});
            }
        }
        if (rails.size() > 12) return true;
        const Function &function = model.functions[item.function];
        int combinations = 1 << rails.size();
        for (int base = 0; base < combinations; base += 32) {
            Value trial[64];
            for (int k = 0; k < item.faninCount; k++) {
                uint64_t one = 0, zero = 0;
                for (int c = 0; c < 32 && base + c < combinations; c++) {
                    int g = goodOf(in[k]), f = faultyOf(in[k]);
                    for (size_t r = 0; r < rails.size(); r++) {
                        if (rails[r].first != k) continue;
                        int bit = (base + c) >> r & 1;
                        if (rails[r].second & 1) g = bit;
                        if (rails[r].second & 2) f = bit;
                    }
                    uint64_t goodBit = 1ull << (2 * c), faultyBit = 2ull << (2 * c);
                    if (g == 1) one |= goodBit;
                    if (g == 0) zero |= goodBit;
                    if (f == 1) one |= faultyBit;
                    if (f == 0) zero |= faultyBit;
                }
                trial[k] = {one, zero};
            }
            Value out = function.evaluate(trial);
            for (int c = 0; c < 32 && base + c < combinations; c++) {
                int g = (out.one >> (2 * c) & 1) ? 1 : (out.zero >> (2 * c) & 1) ? 0 : 2;
                int f = (out.one >> (2 * c + 1) & 1) ? 1 : (out.zero >> (2 * c + 1) & 1) ? 0 : 2;
                if (g != 2 && f != 2 && g != f) return true;
            }
        }
        return false;
    }

    std::vector<uint32_t> xPathSeen;
    uint32_t xPathEpoch = 0;

    bool xPath(int start) {
        if (xPathSeen.empty()) xPathSeen.assign(model.nodes.size(), 0);
        std::vector<int> work{start};
        if (xPathSeen[start] == xPathEpoch) return false;
        xPathSeen[start] = xPathEpoch;
        while (!work.empty()) {
            int node = work.back();
            work.pop_back();
            if (frame.isObserved[node]) return true;
            const Node &item = model.nodes[node];
            for (int k = 0; k < item.fanoutCount; k++) {
                int target = model.fanouts[item.fanoutBegin + k];
                if (xPathSeen[target] == xPathEpoch) continue;
                const Value &v = values[target];
                if (goodOf(v) != 2 && faultyOf(v) != 2) continue;
                if (costs.distance[target] >= kInfinite) continue;
                xPathSeen[target] = xPathEpoch;
                work.push_back(target);
            }
        }
        return false;
    }

    // walk back to a free input that is still X
    bool backtrace(int node, int value, int &input, int &inputValue) {
        for (int guard = 0; guard < 100000; guard++) {
            const Node &item = model.nodes[node];
            if (item.kind != NodeGate) {
                if (frame.fixed[node] >= 0 || goodOf(values[node]) != 2) return false;
                input = node;
                inputValue = value;
                return true;
            }
            const Function &function = model.functions[item.function];
            long bestCost = LONG_MAX;
            const std::pair<uint32_t, uint32_t> *best = nullptr;
            for (auto &cube : function.cubes[value]) {
                long cost = 0;
                bool consistent = true, open = false;
                for (int k = 0; k < item.faninCount; k++) {
                    if (!(cube.first >> k & 1)) continue;
                    int want = cube.second >> k & 1;
                    int source = model.fanins[item.faninBegin + k];
                    int have = goodOf(values[source]);
                    if (have == 2) {
                        open = true;
                        cost += costs.control[want][source];
                    } else if (have != want) consistent = false;
                }
                if (!consistent || !open) continue;
                if (cost < bestCost) {
                    bestCost = cost;
                    best = &cube;
                }
            }
            if (!best || bestCost >= kInfinite) return false;
            int next = -1, nextValue = 0, nextCost = -1;
            for (int k = 0; k < item.faninCount; k++) {
                if (!(best->first >> k & 1)) continue;
                int source = model.fanins[item.faninBegin + k];
                if (goodOf(values[source]) != 2) continue;
                int want = best->second >> k & 1;
                if (costs.control[want][source] > nextCost) {
                    nextCost = costs.control[want][source];
                    next = source;
                    nextValue = want;
                }
            }
            node = next;
            value = nextValue;
        }
        return false;
    }

    // Any free input still X behind the pending nodes, through nodes that either machine leaves X. Needed
    // because the objective sees one gate at a time: a frontier gate whose side input is known in the good
    // machine but X in the faulty one gives no completion, and calling that branch dead would make the
    // search incomplete.
    std::vector<uint32_t> openSeen;
    uint32_t openEpoch = 0;

    bool openInput(int &input, int &inputValue) {
        if (openSeen.empty()) openSeen.assign(model.nodes.size(), 0);
        openEpoch++;
        std::vector<int> work(pending.rbegin(), pending.rend());
        while (!work.empty()) {
            int node = work.back();
            work.pop_back();
            if (openSeen[node] == openEpoch) continue;
            openSeen[node] = openEpoch;
            const Node &item = model.nodes[node];
            if (item.kind != NodeGate) {
                if (frame.fixed[node] < 0 && goodOf(values[node]) == 2) {
                    input = node;
                    inputValue = costs.control[0][node] <= costs.control[1][node] ? 0 : 1;
                    return true;
                }
                continue;
            }
            for (int k = item.faninCount - 1; k >= 0; k--) {
                int source = model.fanins[item.faninBegin + k];
                const Value &v = values[source];
                if ((goodOf(v) == 2 || faultyOf(v) == 2) && openSeen[source] != openEpoch) work.push_back(source);
            }
        }
        return false;
    }

    struct Decision {
        int node;
        int value;
        bool flipped;
    };

    SearchResult run(long limit) {
        std::vector<Decision> stack;
        backtracks = 0;
        while (true) {
            if (detected()) {
                for (auto &decision : stack) assigned.push_back(decision.node);
                return Found;
            }
            int node, value, input, inputValue;
            bool progress = objective(node, value) && backtrace(node, value, input, inputValue);
            if (!progress && !pending.empty()) progress = openInput(input, inputValue);
            if (progress) {
                stack.push_back({input, inputValue, false});
                assign(input, inputValue);
                continue;
            }
            while (!stack.empty() && stack.back().flipped) {
                assign(stack.back().node, 2);
                stack.pop_back();
            }
            if (stack.empty()) return Untestable;
            if (++backtracks > limit) {
                while (!stack.empty()) {
                    assign(stack.back().node, 2);
                    stack.pop_back();
                }
                return Aborted;
            }
            stack.back().flipped = true;
            stack.back().value ^= 1;
            assign(stack.back().node, stack.back().value);
        }
    }

    void clearAssignments() {
        for (int node : assigned) values[node] = withStem(node, inputValue(2));
        std::vector<int> start = assigned;
        assigned.clear();
        if (!start.empty()) propagate(start);
    }
};

}  // namespace

void Engine::deterministicPatterns() {
    Timer timer;
    for (int tier = 0; tier < 4; tier++) relaxed[tier].setup(model, static_cast<FrameMode>(FrameConstraint + tier));
    const int threads = options.threads;
    const int patternsPerThread = 16;
    std::vector<std::vector<Site>> sites(faults.faults.size());
    for (int f : faults.representatives)
        sites[f] = model.sites(faults.faults[f].instance, faults.faults[f].pin, faults.faults[f].port);
    std::vector<uint8_t> tried(faults.faults.size(), 0);
    std::vector<uint8_t> macroSink(model.nodes.size(), 0);
    for (int net : model.macroSinks) macroSink[model.netLow[net]] = macroSink[model.netHigh[net]] = 1;
    std::vector<std::unique_ptr<Search>> searches;
    std::vector<std::array<std::unique_ptr<Search>, 4>> relaxedSearches(threads);
    for (int t = 0; t < threads; t++) {
        searches.push_back(std::make_unique<Search>(model, capture));
        for (int tier = 0; tier < 4; tier++) relaxedSearches[t][tier] = std::make_unique<Search>(model, relaxed[tier]);
    }
    std::vector<std::unique_ptr<FaultPropagator>> propagators;
    for (int t = 0; t < threads; t++) propagators.push_back(std::make_unique<FaultPropagator>(model, capture));

    struct Outcome {
        int fault;
        SearchResult result;
        std::string reason;
    };
    int round = 0;
    int untestable = 0, redundant = 0, aborted = 0, found = 0, missed = 0, abortedRelaxed = 0;
    const int start = static_cast<int>(patterns.size());
    while (true) {
        std::vector<int> targets;
        for (int f : faults.representatives)
            if ((faults.faults[f].cls == ClassNone) && !tried[f]) targets.push_back(f);
        if (targets.empty()) break;
        std::vector<std::vector<std::vector<std::pair<int, int>>>> cubes(threads);
        std::vector<std::vector<Outcome>> outcomes(threads);
        std::vector<std::vector<int>> primaries(threads);
        runThreads(threads, [&](int thread) {
            Search &search = *searches[thread];
            std::vector<int> slice;
            for (size_t i = thread; i < targets.size(); i += threads) slice.push_back(targets[i]);
            size_t next = 0;
            std::vector<uint8_t> used(slice.size(), 0);
            while (static_cast<int>(cubes[thread].size()) < patternsPerThread && next < slice.size()) {
                size_t index = next++;
                if (used[index]) continue;
                used[index] = 1;
                int f = slice[index];
                primaries[thread].push_back(-1 - f);
                const Fault &fault = faults.faults[f];
                search.setFault(sites[f], fault.stuck);
                SearchResult result = search.run(options.backtracks);
                if (result != Found) {
                    Outcome outcome{f, result, ""};
                    if (result == Untestable) {
                        // the first relaxation that gives a test names the reason; no test in any of them is a proof
                        static const char *reasons[4] = {"constraint", "xsource", "macro", "constraint"};
                        for (int tier = 0; tier < 4; tier++) {
                            Search &loose = *relaxedSearches[thread][tier];
                            loose.setFault(sites[f], fault.stuck);
                            SearchResult second = loose.run(options.backtracks);
                            if (second == Found) {
                                outcome.reason = reasons[tier];
                                if (tier == 2) {
                                    outcome.reason = "nonscan";
                                    for (int node : loose.dNodes)
                                        if (macroSink[node] && isD(loose.values[node])) outcome.reason = "macro";
                                }
                                loose.clearAssignments();
                            } else if (second == Aborted) {
                                outcome.result = Aborted;
                                outcome.reason = reasons[tier];
                            }
                            loose.setFault({}, 0);
                            if (second != Untestable) break;
                        }
                    }
                    outcomes[thread].push_back(outcome);
                    search.setFault({}, 0);
                    continue;
                }
                primaries[thread].push_back(f);
                // dynamic compaction: more faults on the same pattern
                int failures = 0;
                for (size_t other = next; other < slice.size() && failures < 8; other++) {
                    if (used[other]) continue;
                    int g = slice[other];
                    search.setFault(sites[g], faults.faults[g].stuck);
                    if (search.run(std::min(options.backtracks, 16)) == Found) {
                        used[other] = 1;
                        failures = 0;
                    } else {
                        failures++;
                    }
                }
                std::vector<std::pair<int, int>> cube;
                for (int node : search.assigned) cube.push_back({search.freeIndex[node], goodOf(search.values[node])});
                cubes[thread].push_back(cube);
                search.setFault({}, 0);
                search.clearAssignments();
            }
        });

        for (int t = 0; t < threads; t++) {
            for (int entry : primaries[t])
                if (entry < 0) tried[-1 - entry] = 1;
            for (auto &outcome : outcomes[t]) {
                Fault &fault = faults.faults[outcome.fault];
                if (outcome.result == Aborted) {
                    fault.cls = ClassND;
                    fault.reason = "aborted";
                    aborted++;
                    if (!outcome.reason.empty()) abortedRelaxed++;
                } else if (outcome.reason.empty()) {
                    fault.cls = ClassUD;
                    fault.reason = "redundant";
                    redundant++;
                } else {
                    fault.cls = ClassAU;
                    fault.reason = outcome.reason;
                    untestable++;
                }
            }
        }

        // random fill and fault simulation of the round's patterns
        std::vector<Pattern> batch;
        for (int t = 0; t < threads; t++)
            for (auto &cube : cubes[t]) {
                Pattern pattern;
                Random fill(options.seed * 1000003ull + patterns.size() + batch.size() + 1);
                pattern.free.resize(capture.freeNodes.size());
                uint64_t bits = 0;
                for (size_t i = 0; i < pattern.free.size(); i++) {
                    if (i % 64 == 0) bits = fill.next();
                    pattern.free[i] = bits >> (i % 64) & 1;
                }
                for (auto &item : cube) pattern.free[item.first] = static_cast<uint8_t>(item.second);
                batch.push_back(pattern);
            }
        if (batch.empty()) {
            round++;
            continue;
        }
        std::vector<Value> good(model.nodes.size());
        for (size_t i = 0; i < capture.freeNodes.size(); i++) {
            uint64_t one = 0;
            for (size_t b = 0; b < batch.size(); b++) one |= static_cast<uint64_t>(batch[b].free[i]) << b;
            uint64_t valid = batch.size() == 64 ? ~0ull : ((1ull << batch.size()) - 1);
            good[capture.freeNodes[i]] = {one & valid, ~one & valid};
        }
        capture.simulate(good);
        std::vector<int> simulated;
        for (int f : faults.representatives)
            if (faults.faults[f].cls == ClassNone) simulated.push_back(f);
        std::vector<uint64_t> detected(simulated.size()), possible(simulated.size());
        runThreads(threads, [&](int thread) {
            size_t begin = simulated.size() * thread / threads;
            size_t end = simulated.size() * (thread + 1) / threads;
            for (size_t t = begin; t < end; t++)
                propagators[thread]->run(good, sites[simulated[t]], faults.faults[simulated[t]].stuck, detected[t], possible[t]);
        });
        int base = static_cast<int>(patterns.size());
        for (auto &pattern : batch) patterns.push_back(pattern);
        int fresh = 0;
        for (size_t t = 0; t < simulated.size(); t++) {
            Fault &fault = faults.faults[simulated[t]];
            if (detected[t]) {
                fault.cls = ClassDT;
                fault.reason = "capture";
                fault.pattern = base + 1 + __builtin_ctzll(detected[t]);
                fresh++;
            } else if (possible[t]) {
                fault.possible = true;
            }
        }
        for (int t = 0; t < threads; t++)
            for (int entry : primaries[t])
                if (entry >= 0) {
                    found++;
                    if (faults.faults[entry].cls != ClassDT) missed++;
                }
        logLine("deterministic round " + std::to_string(round) + ": " + std::to_string(batch.size()) + " patterns, " +
                std::to_string(fresh) + " detected, " + std::to_string(targets.size()) + " targets at the start");
        round++;
    }
    logLine("deterministic patterns: " + std::to_string(patterns.size() - start) + " patterns, " + std::to_string(found) +
            " tests found, " + std::to_string(missed) + " not confirmed by fault simulation, " + std::to_string(redundant) +
            " redundant, " + std::to_string(untestable) + " untestable under the protocol, " + std::to_string(aborted) +
            " aborted (" + std::to_string(abortedRelaxed) + " of them in a relaxed search) (collapsed)");
    phaseTimes.push_back({"deterministic patterns", timer.seconds()});
}

void Engine::whatIf() {
    if (options.whatIf.empty()) return;
    Timer timer;
    Frame frame;
    bool bypass = options.whatIf == "macro-bypass";
    frame.setup(model, bypass ? FrameBypass : FrameScanAll);

    // faults the change could make testable: every one not detected, apart from the chain test's and the unused
    std::vector<int> targets;
    for (int f : faults.representatives) {
        const Fault &fault = faults.faults[f];
        if (fault.cls == ClassDT || fault.reason == "chain" || fault.reason == "shift") continue;
        if (fault.cls == ClassUD && (fault.reason == "unused" || fault.reason == "tied" || fault.reason == "blocked")) continue;
        if (fault.reason == "constraint") continue;
        targets.push_back(f);
    }
    const int threads = options.threads;
    std::vector<uint8_t> testable(targets.size(), 0);
    runThreads(threads, [&](int thread) {
        Search search(model, frame);
        for (size_t t = thread; t < targets.size(); t += threads) {
            const Fault &fault = faults.faults[targets[t]];
            search.setFault(model.sites(fault.instance, fault.pin, fault.port), fault.stuck);
            if (search.run(options.backtracks) == Found) {
                testable[t] = 1;
                search.clearAssignments();
            }
            search.setFault({}, 0);
        }
    });

    // tallies before and after, uncollapsed and collapsed
    std::vector<uint8_t> gained(faults.faults.size(), 0);
    for (size_t t = 0; t < targets.size(); t++)
        if (testable[t]) gained[targets[t]] = 1;
    long all[2] = {0, 0}, untestable[2] = {0, 0}, detected[2] = {0, 0}, extra[2] = {0, 0};
    for (size_t f = 0; f < faults.faults.size(); f++) {
        const Fault &fault = faults.faults[f];
        const Fault &representative = faults.faults[fault.representative];
        for (int view = 0; view < 2; view++) {
            if (view == 1 && fault.representative != static_cast<int>(f)) continue;
            all[view]++;
            bool gain = gained[fault.representative] != 0;
            if (representative.cls == ClassDT) detected[view]++;
            if (gain) extra[view]++;
            if (representative.cls == ClassUD && !gain) untestable[view]++;
        }
    }
    std::ostringstream text;
    text << "\nWhat-if estimate (" << options.whatIf << "): "
         << (bypass ? "SRAM outputs controllable and SRAM inputs observable in test"
                    : "every non-scan flop made a scan flop")
         << "\n";
    text << "  " << extra[0] << " more faults testable (" << extra[1] << " collapsed), from a search of " << targets.size()
         << " collapsed faults\n";
    for (int view = 0; view < 2; view++) {
        double coverage = 100.0 * (detected[view] + extra[view]) / std::max(1L, all[view] - untestable[view]);
        text << "  test coverage " << (view ? "collapsed   " : "uncollapsed ") << std::fixed << std::setprecision(2)
             << coverage << "% (estimate, ATPG-testable faults counted as detected)\n";
        whatIfCoverage[view] = coverage;
    }
    whatIfExtra[0] = extra[0];
    whatIfExtra[1] = extra[1];
    whatIfResult[options.whatIf] = text.str();
    logLine("what-if " + options.whatIf + ": " + std::to_string(extra[1]) + " more collapsed faults testable");
    phaseTimes.push_back({"what-if", timer.seconds()});
}

}  // namespace atpg
