// Good-machine and fault simulation of the frame
#pragma once

#include "engine.h"

namespace atpg {

struct Random {
    uint64_t state;
    explicit Random(uint64_t seed) : state(seed * 0x9E3779B97F4A7C15ull + 0x632BE59BD9B4E019ull) {}
    uint64_t next() {
        uint64_t z = (state += 0x9E3779B97F4A7C15ull);
        z = (z ^ (z >> 30)) * 0xBF58476D1CE4E5B9ull;
        z = (z ^ (z >> 27)) * 0x94D049BB133111EBull;
        return z ^ (z >> 31);
    }
};

// event-driven propagation of one fault through the frame against a good-machine word
struct FaultPropagator {
    const Model &model;
    const Frame &frame;
    std::vector<Value> faulty;
    std::vector<uint32_t> changed, queued;
    uint32_t epoch = 0;
    std::vector<std::vector<int>> buckets;

    FaultPropagator(const Model &target, const Frame &view);
    // detected and possible masks over the 64 patterns of the word
    void run(const std::vector<Value> &good, const std::vector<Site> &sites, int stuck, uint64_t &detected,
             uint64_t &possible);
};

void runThreads(int threads, const std::function<void(int)> &body);

}  // namespace atpg
