// Stuck-at pattern generator and fault simulator for scan designs
#pragma once

#include <array>
#include <cstdint>
#include <functional>
#include <map>
#include <memory>
#include <string>
#include <unordered_map>
#include <vector>

namespace atpg {

[[noreturn]] void fail(const std::string &message);
void note(const std::string &message);

// Liberty syntax tree
struct LibertyGroup {
    std::string type;
    std::vector<std::string> arguments;
    std::vector<std::pair<std::string, std::string>> attributes;
    std::vector<std::pair<std::string, std::vector<std::string>>> complexAttributes;
    std::vector<std::unique_ptr<LibertyGroup>> groups;
    const std::string *attribute(const std::string &name) const;
};

std::unique_ptr<LibertyGroup> parseLiberty(const std::string &path);

// Boolean expressions
enum ExprOp : uint8_t { OpVar, OpZero, OpOne, OpUnknown, OpNot, OpAnd, OpOr, OpXor, OpStrict };

struct Expr {
    ExprOp op;
    int variable = -1;
    std::string name;
    std::vector<std::shared_ptr<Expr>> operands;
};
using ExprPtr = std::shared_ptr<Expr>;

ExprPtr parseExpression(const std::string &text);
ExprPtr makeOp(ExprOp op, std::vector<ExprPtr> operands);
ExprPtr makeVariable(int index);
ExprPtr makeConstant(ExprOp op);
ExprPtr renameVariables(const ExprPtr &expr, const std::map<std::string, ExprPtr> &binding);

// Library cells
enum class PinDirection : uint8_t { Input, Output, Inout, Internal };

struct CellPin {
    std::string name;
    PinDirection direction = PinDirection::Input;
    ExprPtr function;
    ExprPtr threeState;
};

struct Sequential {
    enum Kind : uint8_t { None, FlipFlop, Latch, StateTable } kind = None;
    std::string state, stateInverted;
    ExprPtr clockedOn, nextState, clear, preset, enable, dataIn;
    std::vector<std::string> tableInputs;
    std::vector<std::string> tableRows;
};

struct Cell {
    std::string name;
    bool macro = false;
    std::vector<CellPin> pins;
    Sequential sequential;
    int pinIndex(const std::string &pin) const;
};

struct Library {
    std::vector<Cell> cells;
    std::unordered_map<std::string, int> byName;
    void readStandardCells(const std::string &path);
    void readMacro(const std::string &path);
    int find(const std::string &name) const;
};

// Netlist
struct Net {
    std::string name;
    int driverInstance = -1, driverPin = -1, driverPort = -1;
    int constant = -1;
    std::vector<std::pair<int, int>> loads;
    std::vector<int> loadPorts;
};

struct Instance {
    std::string name;
    int cell = -1;
    std::vector<int> pinNets;
};

struct Port {
    std::string name;
    bool input = true;
    int net = -1;
};

struct Netlist {
    std::string top;
    std::vector<Net> nets;
    std::vector<Instance> instances;
    std::vector<Port> ports;
    std::unordered_map<std::string, int> netByKey;
    std::unordered_map<std::string, int> portByName;
    void read(const std::string &path, const std::string &top, const Library &library);
    int netFor(const std::string &key);
};

// Two-rail values: one bit set = known 1, zero bit set = known 0, neither = X
// no member initializers: scratch arrays of values are declared on every gate evaluation
struct Value {
    uint64_t one, zero;
    bool operator==(const Value &other) const { return one == other.one && zero == other.zero; }
    bool operator!=(const Value &other) const { return !(*this == other); }
};
constexpr Value kZero{0, ~0ull};
constexpr Value kOne{~0ull, 0};
constexpr Value kUnknown{0, 0};

// Compiled function of a frame node
struct Function {
    enum Code : uint8_t { And, Or, Xor, Not, Strict };
    struct Step { uint8_t code; uint16_t a, b; };
    int inputs = 0;
    std::vector<Step> steps;
    int result = 0;
    std::string key;
    // cubes[v]: minimal partial input assignments (mask of inputs, values) that force output v
    std::vector<std::pair<uint32_t, uint32_t>> cubes[2];
    Value evaluate(const Value *in) const;
};

enum NodeKind : uint8_t { NodeGate, NodePort, NodeState, NodeMacroOutput, NodeConstant, NodeClockHigh };

struct Node {
    NodeKind kind = NodeGate;
    int function = -1;
    int faninBegin = 0, faninCount = 0;
    int fanoutBegin = 0, fanoutCount = 0;
    int level = 0;
    int instance = -1;
    int port = -1;
    int flop = -1;
    int constant = -1;
    bool high = false;
};

struct Flop {
    int instance;
    bool scan = false;
    int chain = -1, position = -1;
    bool inverted = false;
    int stateNode = -1, nextNode = -1;
    int pinClock = -1, pinReset = -1, pinData = -1, pinScanData = -1, pinScanEnable = -1;
};

struct Chain {
    int scanIn = -1, scanOut = -1;
    std::vector<int> flops;
    bool outputInverted = false;
    std::vector<int> pathInstances;
};

// a shift hold is a free input in capture that load_unload holds at its value
enum PortRole : uint8_t { RoleFree, RoleClock, RoleScanEnable, RoleHold, RoleReset, RoleShiftHold, RoleOutput };

struct Site {
    int node;
    int slot;
};

struct Model {
    const Library *library = nullptr;
    const Netlist *netlist = nullptr;
    std::vector<Function> functions;
    std::unordered_map<std::string, int> functionByKey;
    std::vector<Node> nodes;
    std::vector<int> fanins, faninPins, fanouts;
    std::vector<int> order;
    int maxLevel = 0;
    std::vector<int> netLow, netHigh;
    std::vector<int> portNode, portHighNode, outputNode;
    std::vector<PortRole> roles;
    std::vector<int> holdValue;
    std::vector<Flop> flops;
    std::vector<int> flopOfInstance;
    std::vector<Chain> chains;
    int chainLength = 0;
    std::vector<std::vector<int>> instanceNodes;
    std::vector<int> macroSinks;
    int constantNode[3] = {-1, -1, -1};

    int addFunction(const ExprPtr &expr, int inputs);
    void build(const Library &library, const Netlist &netlist, const std::vector<std::string> &clocks,
               const std::string &scanEnable, const std::map<std::string, int> &holds,
               const std::vector<std::string> &resets, const std::map<std::string, int> &shiftHolds);
    void traceChains(const std::string &scanIn, const std::string &scanOut);
    std::vector<Site> sites(int instance, int pin, int port) const;
};

// Faults
enum FaultClass : uint8_t { ClassNone, ClassDT, ClassPT, ClassUD, ClassAU, ClassND };

struct Fault {
    int instance = -1, pin = -1, port = -1;
    uint8_t stuck = 0;
    int representative = -1;
    FaultClass cls = ClassNone;
    std::string reason;
    int pattern = -1;
    bool possible = false;
    bool chainCandidate = false;
};

enum CellCategory : uint8_t {
    CategoryLogic, CategoryScanFlop, CategoryNonScanFlop, CategoryClockGate, CategoryTie,
    CategoryAntenna, CategoryHoldDelay, CategoryNoPin, CategoryMacro, CategoryCount
};

struct FaultList {
    std::vector<Fault> faults;
    std::vector<int> representatives;
    std::vector<int> categoryCount;
    int spareCount = 0;
    void build(const Model &model);
    std::string siteName(const Model &model, int index) const;
};

// Frames
// FrameShiftKnown gives every flop a start state for the flush from all-0 and all-1. The four relaxed frames
// release the holds and resets, then the X sources, then observe the inputs of the macros and non-scan flops,
// then release scan_en as well. The last two modes are the design changes that --what-if estimates.
enum FrameMode : uint8_t {
    FrameCapture, FrameShift, FrameShiftKnown, FrameConstraint, FrameXSource, FrameMacro, FrameRelease, FrameBypass,
    FrameScanAll
};

struct Frame {
    const Model *model;
    FrameMode mode;
    std::vector<int8_t> fixed;      // per node: -1 free/state, 0, 1, 2 = X
    std::vector<int> freeNodes;     // nodes the pattern sets
    std::vector<int> observed;      // observation nodes
    std::vector<uint8_t> isObserved;
    void setup(const Model &model, FrameMode mode);
    void simulate(std::vector<Value> &values) const;
};

struct Pattern {
    std::vector<uint8_t> free;      // per frame free node, 0/1
};

struct Options {
    std::string netlist, top, liberty, out;
    std::vector<std::string> macroLiberty, clocks, resets, cones;
    std::string scanEnable, scanIn, scanOut, whatIf, build;
    std::map<std::string, int> holds, shiftHolds;
    int period = 40, clockRise = 0, clockFall = 20, inputTime = 2, strobeTime = 38;
    int threads = 1;
    uint64_t seed = 1;
    int backtracks = 100;
    int randomWords = 64;
    int sequentialPatterns = 80;
};

struct Timer {
    double start;
    Timer();
    double seconds() const;
};

// STIL data as the tester applies it
struct LoadUnload {
    std::vector<std::string> in, out;   // per chain
};

struct TestProgram {
    std::vector<LoadUnload> loads;          // chain test, patterns 1 to N, final unload
    std::vector<int> captureOutputs;        // ports strobed in capture
    std::vector<std::string> expected;      // per pattern, per strobed port
};

struct Engine {
    Options options;
    Library library;
    Netlist netlist;
    Model model;
    FaultList faults;
    Frame capture, shift;
    Frame relaxed[4];
    std::vector<Pattern> patterns;
    std::vector<std::pair<std::string, double>> phaseTimes;
    std::vector<std::string> log;
    std::string netlistDigest;
    std::map<std::string, std::string> whatIfResult;
    double whatIfCoverage[2] = {0, 0};
    long whatIfExtra[2] = {0, 0};
    int sequentialPatterns = 0, sequentialLeft = 0;
    double sequentialSeconds = 0;

    void structural();
    void chainTest();
    void randomPatterns();
    void deterministicPatterns();
    void compactPatterns();
    void whatIf();
    void cones();
    void gradeSequentially(const TestProgram &program);
    void writeOutputs();
    void logLine(const std::string &line);
};

std::string sha256File(const std::string &path);

}  // namespace atpg
