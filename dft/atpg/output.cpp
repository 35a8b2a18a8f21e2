// STIL patterns, fault list and coverage reports
#include "simulate.h"

#include <algorithm>
#include <cstring>
#include <fstream>
#include <iomanip>
#include <sstream>

namespace atpg {

// SHA-256 of a file, for the summary
namespace {

struct Sha256 {
    uint32_t state[8] = {0x6a09e667, 0xbb67ae85, 0x3c6ef372, 0xa54ff53a, 0x510e527f, 0x9b05688c, 0x1f83d9ab, 0x5be0cd19};
    uint8_t block[64];
    size_t used = 0;
    uint64_t length = 0;

    static uint32_t rotate(uint32_t x, int n) { return (x >> n) | (x << (32 - n)); }

    void compress() {
        static const uint32_t k[64] = {
            0x428a2f98, 0x71374491, 0xb5c0fbcf, 0xe9b5dba5, 0x3956c25b, 0x59f111f1, 0x923f82a4, 0xab1c5ed5,
            0xd807aa98, 0x12835b01, 0x243185be, 0x550c7dc3, 0x72be5d74, 0x80deb1fe, 0x9bdc06a7, 0xc19bf174,
            0xe49b69c1, 0xefbe4786, 0x0fc19dc6, 0x240ca1cc, 0x2de92c6f, 0x4a7484aa, 0x5cb0a9dc, 0x76f988da,
            0x983e5152, 0xa831c66d, 0xb00327c8, 0xbf597fc7, 0xc6e00bf3, 0xd5a79147, 0x06ca6351, 0x14292967,
            0x27b70a85, 0x2e1b2138, 0x4d2c6dfc, 0x53380d13, 0x650a7354, 0x766a0abb, 0x81c2c92e, 0x92722c85,
            0xa2bfe8a1, 0xa81a664b, 0xc24b8b70, 0xc76c51a3, 0xd192e819, 0xd6990624, 0xf40e3585, 0x106aa070,
            0x19a4c116, 0x1e376c08, 0x2748774c, 0x34b0bcb5, 0x391c0cb3, 0x4ed8aa4a, 0x5b9cca4f, 0x682e6ff3,
            0x748f82ee, 0x78a5636f, 0x84c87814, 0x8cc70208, 0x90befffa, 0xa4506ceb, 0xbef9a3f7, 0xc67178f2};
        uint32_t w[64];
        for (int i = 0; i < 16; i++)
            w[i] = (uint32_t(block[4 * i]) << 24) | (uint32_t(block[4 * i + 1]) << 16) | (uint32_t(block[4 * i + 2]) << 8) |
                   block[4 * i + 3];
        for (int i = 16; i < 64; i++) {
            uint32_t s0 = rotate(w[i - 15], 7) ^ rotate(w[i - 15], 18) ^ (w[i - 15] >> 3);
            uint32_t s1 = rotate(w[i - 2], 17) ^ rotate(w[i - 2], 19) ^ (w[i - 2] >> 10);
            w[i] = w[i - 16] + s0 + w[i - 7] + s1;
        }
        uint32_t a = state[0], b = state[1], c = state[2], d = state[3], e = state[4], f = state[5], g = state[6], h = state[7];
        for (int i = 0; i < 64; i++) {
            uint32_t s1 = rotate(e, 6) ^ rotate(e, 11) ^ rotate(e, 25);
            uint32_t choose = (e & f) ^ (~e & g);
            uint32_t t1 = h + s1 + choose + k[i] + w[i];
            uint32_t s0 = rotate(a, 2) ^ rotate(a, 13) ^ rotate(a, 22);
            uint32_t majority = (a & b) ^ (a & c) ^ (b & c);
            uint32_t t2 = s0 + majority;
            h = g; g = f; f = e; e = d + t1; d = c; c = b; b = a; a = t1 + t2;
        }
        state[0] += a; state[1] += b; state[2] += c; state[3] += d;
        state[4] += e; state[5] += f; state[6] += g; state[7] += h;
    }

    void update(const uint8_t *data, size_t size) {
        for (size_t i = 0; i < size; i++) {
            block[used++] = data[i];
            if (used == 64) { compress(); used = 0; }
        }
        length += size;
    }

    std::string finish() {
        uint64_t bits = length * 8;
        uint8_t pad = 0x80;
        update(&pad, 1);
        uint8_t zero = 0;
        while (used != 56) update(&zero, 1);
        for (int i = 7; i >= 0; i--) {
            uint8_t byte = static_cast<uint8_t>(bits >> (8 * i));
            update(&byte, 1);
        }
        std::ostringstream text;
        for (uint32_t word : state) text << std::hex << std::setw(8) << std::setfill('0') << word;
        return text.str();
    }
};

}  // namespace

std::string sha256File(const std::string &path) {
    std::ifstream file(path, std::ios::binary);
    if (!file) fail("cannot read " + path);
    Sha256 hash;
    std::vector<char> buffer(1 << 20);
    while (file) {
        file.read(buffer.data(), buffer.size());
        hash.update(reinterpret_cast<const uint8_t *>(buffer.data()), static_cast<size_t>(file.gcount()));
    }
    return hash.finish();
}

void Engine::logLine(const std::string &line) {
    log.push_back(line);
    note(line);
}

namespace {

std::string quoted(const std::string &name) { return "\"" + name + "\""; }

void wrap(std::ostream &out, const std::string &data, const std::string &indent) {
    const size_t width = 100;
    for (size_t at = 0; at < data.size(); at += width) {
        if (at) out << "\n" << indent;
        out << data.substr(at, width);
    }
}

char outputCharacter(const Value &v, int bit, bool invert) {
    if (v.one >> bit & 1) return invert ? 'L' : 'H';
    if (v.zero >> bit & 1) return invert ? 'H' : 'L';
    return 'X';
}

double percent(long part, long whole) { return whole ? 100.0 * part / whole : 0.0; }

std::string fixed(double value, int digits) {
    std::ostringstream text;
    text << std::fixed << std::setprecision(digits) << value;
    return text.str();
}

}  // namespace

void Engine::writeOutputs() {
    Timer timer;
    const Netlist &design = netlist;
    const int length = model.chainLength;

    // final classes of the collapsed faults
    for (int f : faults.representatives) {
        Fault &fault = faults.faults[f];
        // an X at a strobe outranks every verdict of the search; structural and chain classes are never simulated
        bool searched = fault.cls == ClassNone || fault.reason == "aborted" || fault.reason == "redundant" ||
                        fault.reason == "xsource" || fault.reason == "macro" || fault.reason == "constraint";
        if (fault.possible && searched) {
            fault.cls = ClassPT;
            fault.reason = "possible";
        }
        if (fault.cls == ClassNone) {
            fault.cls = ClassND;
            fault.reason = "undetected";
        }
    }
    // expected responses
    std::vector<std::vector<Value>> nextStates;   // per word, per flop
    std::vector<std::vector<Value>> outputs;      // per word, per port
    std::vector<Value> good(model.nodes.size());
    for (size_t start = 0; start < patterns.size(); start += 64) {
        size_t count = std::min<size_t>(64, patterns.size() - start);
        for (size_t i = 0; i < capture.freeNodes.size(); i++) {
            uint64_t one = 0;
            for (size_t b = 0; b < count; b++) one |= static_cast<uint64_t>(patterns[start + b].free[i]) << b;
            good[capture.freeNodes[i]] = {one, ~one};
        }
        capture.simulate(good);
        std::vector<Value> states(model.flops.size()), ports(design.ports.size(), kUnknown);
        for (size_t f = 0; f < model.flops.size(); f++)
            if (model.flops[f].scan) states[f] = good[model.flops[f].nextNode];
        for (size_t p = 0; p < design.ports.size(); p++)
            if (model.outputNode[p] >= 0) ports[p] = good[model.outputNode[p]];
        nextStates.push_back(states);
        outputs.push_back(ports);
    }
    std::vector<int> freeIndex(model.nodes.size(), -1);
    for (size_t i = 0; i < capture.freeNodes.size(); i++) freeIndex[capture.freeNodes[i]] = static_cast<int>(i);

    // signal groups
    std::vector<int> clocks, inputs, controls, outs, others;
    std::vector<bool> scanOutPort(design.ports.size(), false), scanInPort(design.ports.size(), false);
    for (auto &chain : model.chains) {
        scanOutPort[chain.scanOut] = true;
        scanInPort[chain.scanIn] = true;
    }
    for (size_t p = 0; p < design.ports.size(); p++) {
        int port = static_cast<int>(p);
        if (!design.ports[p].input) {
            outs.push_back(port);
            if (!scanOutPort[p]) others.push_back(port);
        } else if (model.roles[p] == RoleClock) {
            clocks.push_back(port);
        } else {
            inputs.push_back(port);
            if (!scanInPort[p]) controls.push_back(port);
        }
    }
    auto shiftDefault = [&](int port) -> char {
        switch (model.roles[port]) {
        case RoleScanEnable: return '1';
        case RoleHold: return model.holdValue[port] ? '1' : '0';
        case RoleReset: return '1';
        case RoleShiftHold: return model.holdValue[port] ? '1' : '0';
        default: return '0';
        }
    };
    auto group = [&](const std::vector<int> &ports) {
        std::string text;
        for (int port : ports) text += (text.empty() ? "" : "+") + quoted(design.ports[port].name);
        return text;
    };

    std::ofstream stil(options.out + "/patterns.stil");
    if (!stil) fail("cannot write " + options.out + "/patterns.stil");
    stil << "STIL 1.0;\n\n";
    stil << "Header {\n  Title \"" << design.top << " stuck-at patterns\";\n  Source \"dft/atpg, netlist sha256 "
         << netlistDigest << "\";\n}\n\n";
    stil << "Signals {\n";
    for (auto &port : design.ports) stil << "  " << quoted(port.name) << (port.input ? " In;\n" : " Out;\n");
    stil << "}\n\n";
    stil << "SignalGroups {\n";
    stil << "  \"_clocks\" = '" << group(clocks) << "';\n";
    stil << "  \"_pi\" = '" << group(inputs) << "';\n";
    stil << "  \"_po\" = '" << group(outs) << "';\n";
    stil << "  \"_shift_in\" = '" << group(controls) << "';\n";
    stil << "  \"_shift_out\" = '" << group(others) << "';\n";
    stil << "}\n\n";
    stil << "ScanStructures {\n";
    for (size_t c = 0; c < model.chains.size(); c++) {
        const Chain &chain = model.chains[c];
        stil << "  ScanChain \"chain" << c << "\" {\n    ScanLength " << chain.flops.size() << ";\n    ScanIn "
             << quoted(design.ports[chain.scanIn].name) << ";\n    ScanOut " << quoted(design.ports[chain.scanOut].name)
             << ";\n    ScanInversion " << ((model.flops[chain.flops.back()].inverted ^ chain.outputInverted) ? 1 : 0)
             << ";\n    ScanCells";
        bool previous = false;
        for (int f : chain.flops) {
            const Flop &flop = model.flops[f];
            stil << "\n      " << (flop.inverted != previous ? "! " : "") << quoted(design.instances[flop.instance].name);
            previous = flop.inverted;
        }
        stil << ";\n  }\n";
    }
    stil << "}\n\n";
    stil << "Timing {\n  WaveformTable \"_wft_\" {\n    Period '" << options.period << "ns';\n    Waveforms {\n";
    stil << "      \"_clocks\" { 0P { '" << options.clockRise << "ns' D/U; '" << options.clockFall << "ns' D/D; } }\n";
    stil << "      \"_pi\" { 01 { '" << options.inputTime << "ns' D/U; } }\n";
    stil << "      \"_po\" { LHX { '0ns' X; '" << options.strobeTime << "ns' L/H/X; } }\n";
    stil << "    }\n  }\n}\n\n";
    stil << "PatternBurst \"_burst_\" {\n  PatList { \"_pattern_\"; }\n}\n\n";
    stil << "PatternExec {\n  PatternBurst \"_burst_\";\n}\n\n";

    std::string shiftControls, captureDefaults, outputsX, othersX;
    for (int port : controls) shiftControls += shiftDefault(port);
    for (int port : inputs) captureDefaults += scanInPort[port] ? '0' : shiftDefault(port);
    outputsX.assign(outs.size(), 'X');
    othersX.assign(others.size(), 'X');
    stil << "Procedures {\n  \"load_unload\" {\n    W \"_wft_\";\n    V { \"_clocks\"=" << std::string(clocks.size(), '0')
         << "; \"_shift_in\"=" << shiftControls << "; \"_shift_out\"=" << othersX << ";";
    for (auto &chain : model.chains) stil << " " << quoted(design.ports[chain.scanIn].name) << "=#;";
    for (auto &chain : model.chains) stil << " " << quoted(design.ports[chain.scanOut].name) << "=#;";
    stil << " }\n    Shift { V { \"_clocks\"=" << std::string(clocks.size(), 'P') << ";";
    for (auto &chain : model.chains) stil << " " << quoted(design.ports[chain.scanIn].name) << "=#;";
    for (auto &chain : model.chains) stil << " " << quoted(design.ports[chain.scanOut].name) << "=#;";
    stil << " } }\n  }\n";
    stil << "  \"capture\" {\n    W \"_wft_\";\n    V { \"_clocks\"=" << std::string(clocks.size(), 'P') << "; \"_pi\"="
         << std::string(inputs.size(), '#') << "; \"_po\"=" << std::string(outs.size(), '#') << "; }\n";
    stil << "    V { \"_clocks\"=" << std::string(clocks.size(), 'P') << "; \"_pi\"=" << captureDefaults << "; \"_po\"="
         << outputsX << "; }\n  }\n}\n\n";

    // per-pattern data
    auto loadData = [&](const Chain &chain, int pattern) {
        std::string data(length, '0');
        int size = static_cast<int>(chain.flops.size());
        for (int k = 0; k < length; k++) {
            int position = length - 1 - k;
            if (position >= size) continue;
            const Flop &flop = model.flops[chain.flops[position]];
            int value = patterns[pattern].free[freeIndex[flop.stateNode]];
            data[k] = static_cast<char>('0' + (value ^ flop.inverted));
        }
        return data;
    };
    auto unloadData = [&](const Chain &chain, int pattern) {
        std::string data(length, 'X');
        if (pattern < 0) return data;
        int size = static_cast<int>(chain.flops.size());
        bool last = model.flops[chain.flops.back()].inverted ^ chain.outputInverted;
        for (int i = 0; i < length && i < size; i++) {
            const Flop &flop = model.flops[chain.flops[size - 1 - i]];
            const Value &v = nextStates[pattern / 64][chain.flops[size - 1 - i]];
            data[i] = outputCharacter(v, pattern % 64, flop.inverted ^ last);
        }
        return data;
    };

    stil << "Pattern \"_pattern_\" {\n  W \"_wft_\";\n";
    stil << "  \"chain_test\": Call \"load_unload\" {\n";
    for (auto &chain : model.chains) {
        std::string in, out;
        int size = static_cast<int>(chain.flops.size());
        bool parity = model.flops[chain.flops.back()].inverted ^ chain.outputInverted;
        for (int v = 0; v < 2 * length; v++) {
            in += (v % 4) >= 2 ? '1' : '0';
            if (v < length) out += 'X';
            else out += ((((v - size) % 4) >= 2) ^ parity) ? 'H' : 'L';
        }
        stil << "    " << quoted(design.ports[chain.scanIn].name) << "=";
        wrap(stil, in, "      ");
        stil << ";\n    " << quoted(design.ports[chain.scanOut].name) << "=";
        wrap(stil, out, "      ");
        stil << ";\n";
    }
    stil << "  }\n";
    for (size_t p = 0; p < patterns.size(); p++) {
        int pattern = static_cast<int>(p);
        stil << "  \"pattern " << pattern + 1 << "\": Call \"load_unload\" {\n";
        for (auto &chain : model.chains) {
            stil << "    " << quoted(design.ports[chain.scanIn].name) << "=";
            wrap(stil, loadData(chain, pattern), "      ");
            stil << ";\n    " << quoted(design.ports[chain.scanOut].name) << "=";
            wrap(stil, unloadData(chain, pattern - 1), "      ");
            stil << ";\n";
        }
        stil << "  }\n  Call \"capture\" {\n    \"_pi\"=";
        std::string pi, po;
        for (int port : inputs) {
            PortRole role = model.roles[port];
            if (role == RoleScanEnable) pi += '0';
            else if (role == RoleHold) pi += model.holdValue[port] ? '1' : '0';
            else if (role == RoleReset) pi += '1';
            else pi += static_cast<char>('0' + patterns[p].free[freeIndex[model.portNode[port]]]);
        }
        for (int port : outs)
            po += scanOutPort[port] ? 'X' : outputCharacter(outputs[p / 64][port], static_cast<int>(p % 64), false);
        wrap(stil, pi, "      ");
        stil << ";\n    \"_po\"=";
        wrap(stil, po, "      ");
        stil << ";\n  }\n";
    }
    stil << "  \"end\": Call \"load_unload\" {\n";
    for (auto &chain : model.chains) {
        stil << "    " << quoted(design.ports[chain.scanIn].name) << "=" << std::string(length, '0') << ";\n    "
             << quoted(design.ports[chain.scanOut].name) << "=";
        wrap(stil, unloadData(chain, static_cast<int>(patterns.size()) - 1), "      ");
        stil << ";\n";
    }
    stil << "  }\n}\n";
    stil.close();

    // replay a few patterns vector by vector from an unknown state and hold every strobe to the file's data
    {
        std::vector<Value> values(model.nodes.size(), kUnknown);
        std::vector<Value> state(model.flops.size(), kUnknown);
        std::vector<int> scanFlops;
        for (size_t f = 0; f < model.flops.size(); f++)
            if (model.flops[f].scan) scanFlops.push_back(static_cast<int>(f));
        int compared = 0;
        auto check = [&](const Value &v, char expected, const std::string &where) {
            if (expected == 'X') return;
            bool one = v.one & 1, zero = v.zero & 1;
            if ((expected == 'H' && !one) || (expected == 'L' && !zero))
                fail("pattern replay: " + where + " expected " + std::string(1, expected) + ", the model gives " +
                     (one ? "1" : zero ? "0" : "X"));
            compared++;
        };
        auto shiftVector = [&](bool edge, const std::vector<std::string> &in, const std::vector<std::string> &out,
                               int index, const std::string &where) {
            if (edge)
                for (int f : scanFlops) state[f] = values[model.flops[f].nextNode];
            for (int f : scanFlops) values[model.flops[f].stateNode] = state[f];
            for (size_t c = 0; c < model.chains.size(); c++)
                values[model.portNode[model.chains[c].scanIn]] = in[c][index] == '1' ? kOne : kZero;
            shift.simulate(values);
            for (size_t c = 0; c < model.chains.size(); c++)
                check(values[model.outputNode[model.chains[c].scanOut]], out[c][index],
                      where + " chain " + std::to_string(c) + " bit " + std::to_string(index));
        };
        auto loadUnload = [&](int load, int unload, const std::string &where) {
            std::vector<std::string> in, out;
            for (auto &chain : model.chains) {
                in.push_back(load >= 0 ? loadData(chain, load) : std::string(length, '0'));
                out.push_back(unloadData(chain, unload));
            }
            for (int k = 0; k < length; k++) shiftVector(k > 0, in, out, k, where);
        };
        std::vector<int> chosen{0, static_cast<int>(patterns.size()) / 2, static_cast<int>(patterns.size()) - 1};
        std::sort(chosen.begin(), chosen.end());
        chosen.erase(std::unique(chosen.begin(), chosen.end()), chosen.end());
        for (int pattern : chosen) {
            if (pattern < 0) continue;
            std::fill(state.begin(), state.end(), kUnknown);
            std::fill(values.begin(), values.end(), kUnknown);
            std::string name = "pattern " + std::to_string(pattern + 1);
            loadUnload(pattern, -1, name + " load");

            // capture: the last shift edge, then the pattern's inputs and the strobe, then the capture edge
            for (int f : scanFlops) state[f] = values[model.flops[f].nextNode];
            for (int f : scanFlops) values[model.flops[f].stateNode] = state[f];
            for (size_t i = 0; i < capture.freeNodes.size(); i++) {
                const Node &item = model.nodes[capture.freeNodes[i]];
                if (item.kind == NodePort) values[capture.freeNodes[i]] = patterns[pattern].free[i] ? kOne : kZero;
            }
            capture.simulate(values);
            for (int port : outs)
                if (!scanOutPort[port])
                    check(values[model.outputNode[port]], outputCharacter(outputs[pattern / 64][port], pattern % 64, false),
                          name + " output " + design.ports[port].name);
            for (int f : scanFlops) state[f] = values[model.flops[f].nextNode];
            for (int f : scanFlops) values[model.flops[f].stateNode] = state[f];
            shift.simulate(values);
            int next = pattern + 1 < static_cast<int>(patterns.size()) ? pattern + 1 : -1;
            std::vector<std::string> in, out;
            for (auto &chain : model.chains) {
                in.push_back(next >= 0 ? loadData(chain, next) : std::string(length, '0'));
                out.push_back(unloadData(chain, pattern));
            }
            // the first unload strobe comes before any shift edge
            for (int k = 0; k < length; k++) shiftVector(k > 0, in, out, k, name + " unload");
        }
        logLine("pattern replay: " + std::to_string(chosen.size()) + " patterns, " + std::to_string(compared) +
                " strobes agree with the file");
    }

    // shift faults through whole patterns
    {
        TestProgram program;
        LoadUnload flush;
        for (auto &chain : model.chains) {
            std::string in, out;
            int size = static_cast<int>(chain.flops.size());
            bool parity = model.flops[chain.flops.back()].inverted ^ chain.outputInverted;
            for (int v = 0; v < 2 * length; v++) {
                in += (v % 4) >= 2 ? '1' : '0';
                if (v < length) out += 'X';
                else out += ((((v - size) % 4) >= 2) ^ parity) ? 'H' : 'L';
            }
            flush.in.push_back(in);
            flush.out.push_back(out);
        }
        program.loads.push_back(flush);
        const int simulated = std::min(static_cast<int>(patterns.size()), options.sequentialPatterns);
        for (int p = 0; p <= simulated; p++) {
            LoadUnload step;
            bool last = p == static_cast<int>(patterns.size());
            for (auto &chain : model.chains) {
                step.in.push_back(last ? std::string(length, '0') : loadData(chain, p));
                step.out.push_back(unloadData(chain, p - 1));
            }
            program.loads.push_back(step);
        }
        for (int port : outs)
            if (!scanOutPort[port]) program.captureOutputs.push_back(port);
        for (int p = 0; p < simulated; p++) {
            std::string expected;
            for (int port : program.captureOutputs)
                expected += outputCharacter(outputs[p / 64][port], p % 64, false);
            program.expected.push_back(expected);
        }
        gradeSequentially(program);
    }
    for (auto &fault : faults.faults) {
        const Fault &representative = faults.faults[fault.representative];
        fault.cls = representative.cls;
        fault.reason = representative.reason;
        fault.pattern = representative.pattern;
    }

    // fault list
    std::ofstream list(options.out + "/faults.txt");
    list << "# id site fault class reason representative pattern\n";
    static const char *classNames[] = {"--", "DT", "PT", "UD", "AU", "ND"};
    for (size_t f = 0; f < faults.faults.size(); f++) {
        const Fault &fault = faults.faults[f];
        list << f << " " << faults.siteName(model, static_cast<int>(f)) << " " << (fault.stuck ? "sa1" : "sa0") << " "
             << classNames[fault.cls] << " " << fault.reason << " " << fault.representative << " "
             << (fault.cls == ClassDT ? std::to_string(fault.pattern) : std::string("-")) << "\n";
    }
    list.close();

    // tallies
    struct Tally {
        long all = 0, classes[6] = {0};
        std::map<std::string, long> reasons;
    } uncollapsed, collapsed;
    for (size_t f = 0; f < faults.faults.size(); f++) {
        const Fault &fault = faults.faults[f];
        std::string key = std::string(classNames[fault.cls]) + " " + fault.reason;
        uncollapsed.all++;
        uncollapsed.classes[fault.cls]++;
        uncollapsed.reasons[key]++;
        if (fault.representative == static_cast<int>(f)) {
            collapsed.all++;
            collapsed.classes[fault.cls]++;
            collapsed.reasons[key]++;
        }
    }
    auto testCoverage = [&](const Tally &tally) { return percent(tally.classes[ClassDT], tally.all - tally.classes[ClassUD]); };
    auto faultCoverage = [&](const Tally &tally) { return percent(tally.classes[ClassDT], tally.all); };
    long cycles = 2L * length + static_cast<long>(patterns.size()) * (length + 2) + length;
    double testTime = cycles * options.period * 1e-9;

    static const char *categoryNames[] = {"logic", "scan flops", "non-scan flops", "clock gates", "tie cells",
                                          "antenna cells", "hold delay cells", "no-pin cells", "macros"};
    static const char *categoryKeys[] = {"logic", "scan_flops", "nonscan_flops", "clock_gates", "tie",
                                         "antenna", "hold_delay", "no_pin", "macros"};
    std::ofstream report(options.out + "/coverage.rpt");
    report << "Stuck-at coverage of " << design.top << " (dft/atpg)\n\n";
    report << "Netlist sha256 " << netlistDigest << "\n\n";
    report << "Cells\n";
    for (int c = 0; c < CategoryCount; c++)
        report << "  " << std::left << std::setw(20) << categoryNames[c] << std::right << std::setw(8)
               << faults.categoryCount[c] << "\n";
    report << "  " << std::left << std::setw(20) << "spare (any kind)" << std::right << std::setw(8) << faults.spareCount
           << "\n\n";
    report << "Scan chains (length " << length << ")\n";
    for (size_t c = 0; c < model.chains.size(); c++) {
        const Chain &chain = model.chains[c];
        int inversions = 0;
        bool previous = false;
        for (int f : chain.flops) {
            if (model.flops[f].inverted != previous) inversions++;
            previous = model.flops[f].inverted;
        }
        report << "  " << design.ports[chain.scanIn].name << " -> " << design.ports[chain.scanOut].name << "  "
               << chain.flops.size() << " flops, " << inversions << " inverting links, "
               << chain.pathInstances.size() << " path buffers, output "
               << ((model.flops[chain.flops.back()].inverted ^ chain.outputInverted) ? "inverted" : "true") << "\n";
    }
    report << "\nFaults          uncollapsed   collapsed\n";
    for (int c = 1; c < 6; c++)
        report << "  " << std::left << std::setw(14) << classNames[c] << std::right << std::setw(11) << uncollapsed.classes[c]
               << std::setw(12) << collapsed.classes[c] << "\n";
    report << "  " << std::left << std::setw(14) << "total" << std::right << std::setw(11) << uncollapsed.all
           << std::setw(12) << collapsed.all << "\n\n";
    report << "By class and reason\n";
    for (auto &item : uncollapsed.reasons)
        report << "  " << std::left << std::setw(22) << item.first << std::right << std::setw(9) << item.second
               << std::setw(12) << collapsed.reasons[item.first] << "\n";
    report << "\nCoverage              uncollapsed   collapsed\n";
    report << "  test coverage     " << std::setw(12) << fixed(testCoverage(uncollapsed), 2) << "%" << std::setw(11)
           << fixed(testCoverage(collapsed), 2) << "%\n";
    report << "  fault coverage    " << std::setw(12) << fixed(faultCoverage(uncollapsed), 2) << "%" << std::setw(11)
           << fixed(faultCoverage(collapsed), 2) << "%\n\n";
    report << "Patterns: chain test and " << patterns.size() << " capture patterns, " << cycles << " tester cycles, "
           << fixed(testTime * 1e3, 3) << " ms at " << fixed(1e3 / options.period, 1) << " MHz\n";
    report << "Sequential grading of the faults that disturb shifting: patterns 1 to " << sequentialPatterns << " of "
           << patterns.size() << ", " << sequentialLeft << " faults left ND (shift)\n";
    report << "Backtrack limit " << options.backtracks << ", seed " << options.seed << "\n";
    for (auto &item : whatIfResult) report << item.second;
    report.close();

    std::ofstream summary(options.out + "/summary.json");
    summary << "{\n  \"build\": \"" << options.build << "\",\n  \"top\": \"" << design.top << "\",\n  \"netlist_sha256\": \""
            << netlistDigest << "\",\n";
    summary << "  \"cells\": {";
    for (int c = 0; c < CategoryCount; c++)
        summary << (c ? ", " : "") << "\"" << categoryKeys[c] << "\": " << faults.categoryCount[c];
    summary << ", \"spare\": " << faults.spareCount << "},\n";
    summary << "  \"cell_counting\": \"each instance counted once: macros, cells without signal pins (no_pin), "
               "cells without outputs (antenna), flops on a traced chain (scan_flops) or not (nonscan_flops), "
               "latch or statetable cells (clock_gates), cells without inputs (tie), delay cells (hold_delay), "
               "the rest (logic); spare counts instances named spare_* of any kind\",\n";
    auto tallyJson = [&](const Tally &tally) {
        std::ostringstream text;
        text << "{\"total\": " << tally.all;
        for (int c = 1; c < 6; c++) text << ", \"" << classNames[c] << "\": " << tally.classes[c];
        text << ", \"reasons\": {";
        bool first = true;
        for (auto &item : tally.reasons) {
            std::string key = item.first;
            std::replace(key.begin(), key.end(), ' ', '_');
            text << (first ? "" : ", ") << "\"" << key << "\": " << item.second;
            first = false;
        }
        text << "}, \"test_coverage\": " << fixed(testCoverage(tally), 4) << ", \"fault_coverage\": "
             << fixed(faultCoverage(tally), 4) << "}";
        return text.str();
    };
    summary << "  \"faults_uncollapsed\": " << tallyJson(uncollapsed) << ",\n";
    summary << "  \"faults_collapsed\": " << tallyJson(collapsed) << ",\n";
    summary << "  \"patterns\": {\"chain_test\": 1, \"capture\": " << patterns.size() << "},\n";
    summary << "  \"chain_lengths\": [";
    for (size_t c = 0; c < model.chains.size(); c++) summary << (c ? ", " : "") << model.chains[c].flops.size();
    summary << "],\n  \"tester_cycles\": " << cycles << ",\n  \"test_time_ms\": " << fixed(testTime * 1e3, 3)
            << ",\n  \"period_ns\": " << options.period << ",\n";
    if (!options.whatIf.empty())
        summary << "  \"what_if\": {\"change\": \"" << options.whatIf << "\", \"estimate\": true, \"more_testable\": "
                << whatIfExtra[0] << ", \"more_testable_collapsed\": " << whatIfExtra[1]
                << ", \"test_coverage\": " << fixed(whatIfCoverage[0], 4) << ", \"test_coverage_collapsed\": "
                << fixed(whatIfCoverage[1], 4) << "},\n";
    summary << "  \"sequential_grading\": {\"patterns\": " << sequentialPatterns << ", \"left\": " << sequentialLeft << "},\n";
    summary << "  \"backtrack_limit\": " << options.backtracks << ",\n  \"seed\": " << options.seed << ",\n";
    phaseTimes.push_back({"outputs", timer.seconds() - sequentialSeconds});
    summary << "  \"threads\": " << options.threads << ",\n  \"phase_seconds\": {";
    double total = 0;
    for (size_t i = 0; i < phaseTimes.size(); i++) {
        summary << (i ? ", " : "") << "\"" << phaseTimes[i].first << "\": " << fixed(phaseTimes[i].second, 2);
        total += phaseTimes[i].second;
    }
    summary << "},\n  \"total_seconds\": " << fixed(total, 2) << "\n}\n";
    summary.close();

    std::ofstream logFile(options.out + "/engine.log");
    for (auto &line : log) logFile << line << "\n";
    for (auto &phase : phaseTimes) logFile << "time " << phase.first << " " << fixed(phase.second, 2) << " s\n";
    logFile << "threads " << options.threads << "\n";
}

}  // namespace atpg
