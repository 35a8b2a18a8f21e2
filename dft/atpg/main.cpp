// Command line and flow of the pattern generator
#include "engine.h"

#include <cstdlib>
#include <sys/stat.h>

namespace {

[[noreturn]] void usage(const std::string &problem) {
    atpg::fail(problem + "\nusage: atpg --netlist FILE --top NAME --liberty FILE [--macro-liberty FILE]... "
                         "--clock PORT... --scan-enable PORT --scan-in BUS --scan-out BUS [--hold PORT=0|1]... "
                         "[--reset PORT]... [--shift-hold PORT=0|1]... [--period NS --clock-rise NS --clock-fall NS --input-time NS "
                         "--strobe-time NS] [--threads N] [--seed N] [--backtracks N] [--random-words N] "
                         "[--sequential-patterns N] "
                         "[--build NAME] --out DIR [--cone INSTANCE/PIN]... [--what-if macro-bypass|scan-all]");
}

int number(const std::string &text, const std::string &option) {
    char *end = nullptr;
    long value = std::strtol(text.c_str(), &end, 10);
    if (text.empty() || *end) usage("option " + option + " takes a number, not '" + text + "'");
    return static_cast<int>(value);
}

}  // namespace

int main(int argc, char **argv) {
    atpg::Engine engine;
    atpg::Options &options = engine.options;
    for (int i = 1; i < argc; i++) {
        std::string option = argv[i];
        auto value = [&]() -> std::string {
            if (i + 1 >= argc) usage("option " + option + " needs a value");
            return argv[++i];
        };
        if (option == "--netlist") options.netlist = value();
        else if (option == "--top") options.top = value();
        else if (option == "--liberty") options.liberty = value();
        else if (option == "--macro-liberty") options.macroLiberty.push_back(value());
        else if (option == "--clock") options.clocks.push_back(value());
        else if (option == "--scan-enable") options.scanEnable = value();
        else if (option == "--scan-in") options.scanIn = value();
        else if (option == "--scan-out") options.scanOut = value();
        else if (option == "--hold") {
            std::string text = value();
            size_t equal = text.find('=');
            if (equal == std::string::npos) usage("--hold takes PORT=0 or PORT=1");
            std::string level = text.substr(equal + 1);
            if (level != "0" && level != "1") usage("--hold takes PORT=0 or PORT=1");
            options.holds[text.substr(0, equal)] = level == "1";
        } else if (option == "--shift-hold") {
            std::string text = value();
            size_t equal = text.find('=');
            if (equal == std::string::npos) usage("--shift-hold takes PORT=0 or PORT=1");
            std::string level = text.substr(equal + 1);
            if (level != "0" && level != "1") usage("--shift-hold takes PORT=0 or PORT=1");
            options.shiftHolds[text.substr(0, equal)] = level == "1";
        } else if (option == "--reset") options.resets.push_back(value());
        else if (option == "--period") options.period = number(value(), option);
        else if (option == "--clock-rise") options.clockRise = number(value(), option);
        else if (option == "--clock-fall") options.clockFall = number(value(), option);
        else if (option == "--input-time") options.inputTime = number(value(), option);
        else if (option == "--strobe-time") options.strobeTime = number(value(), option);
        else if (option == "--threads") options.threads = number(value(), option);
        else if (option == "--seed") options.seed = static_cast<uint64_t>(number(value(), option));
        else if (option == "--backtracks") options.backtracks = number(value(), option);
        else if (option == "--random-words") options.randomWords = number(value(), option);
        else if (option == "--sequential-patterns") options.sequentialPatterns = number(value(), option);
        else if (option == "--build") options.build = value();
        else if (option == "--out") options.out = value();
        else if (option == "--cone") options.cones.push_back(value());
        else if (option == "--what-if") options.whatIf = value();
        else usage("unknown option " + option);
    }
    if (options.netlist.empty() || options.top.empty() || options.liberty.empty() || options.out.empty() ||
        options.clocks.empty() || options.scanEnable.empty() || options.scanIn.empty() || options.scanOut.empty())
        usage("missing a required option");
    if (options.threads < 1 || options.threads > 64) usage("--threads must be 1 to 64");
    if (options.backtracks < 1) usage("--backtracks must be positive");
    if (options.sequentialPatterns < 0) usage("--sequential-patterns must not be negative");
    if (!options.whatIf.empty() && options.whatIf != "macro-bypass" && options.whatIf != "scan-all")
        usage("--what-if takes macro-bypass or scan-all");
    if (options.build.empty()) {
        std::string base = options.netlist.substr(options.netlist.find_last_of('/') + 1);
        options.build = base.substr(0, base.find('.'));
    }
    mkdir(options.out.c_str(), 0755);

    atpg::Timer timer;
#ifdef DAMAGED_CELL
    engine.logLine(std::string("damaged build: the output function of ") + DAMAGED_CELL + " is complemented");
#endif
    engine.library.readStandardCells(options.liberty);
#ifdef DAMAGED_CELL
    if (engine.library.find(DAMAGED_CELL) < 0) atpg::fail(std::string("damaged cell ") + DAMAGED_CELL + " is not in the library");
#endif
    for (auto &path : options.macroLiberty) engine.library.readMacro(path);
    engine.netlistDigest = atpg::sha256File(options.netlist);
    engine.netlist.read(options.netlist, options.top, engine.library);
    engine.logLine("read " + std::to_string(engine.netlist.instances.size()) + " instances, " +
                   std::to_string(engine.netlist.nets.size()) + " nets, " + std::to_string(engine.netlist.ports.size()) +
                   " port bits");
    engine.model.build(engine.library, engine.netlist, options.clocks, options.scanEnable, options.holds, options.resets,
                       options.shiftHolds);
    engine.model.traceChains(options.scanIn, options.scanOut);
    engine.faults.build(engine.model);
    std::string lengths;
    for (auto &chain : engine.model.chains) lengths += " " + std::to_string(chain.flops.size());
    engine.logLine("model: " + std::to_string(engine.model.nodes.size()) + " nodes, " +
                   std::to_string(engine.model.functions.size()) + " functions, depth " +
                   std::to_string(engine.model.maxLevel) + ", chains" + lengths);
    engine.logLine("faults: " + std::to_string(engine.faults.faults.size()) + " uncollapsed, " +
                   std::to_string(engine.faults.representatives.size()) + " collapsed");
    engine.phaseTimes.push_back({"read and model", timer.seconds()});

    engine.structural();
    engine.chainTest();
    engine.randomPatterns();
    engine.deterministicPatterns();
    engine.compactPatterns();
    engine.whatIf();
    engine.writeOutputs();
    engine.cones();
    return 0;
}
