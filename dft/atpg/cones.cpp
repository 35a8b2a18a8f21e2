// Fault classes in the fanin cone of named pins
#include "engine.h"

#include <algorithm>
#include <fstream>
#include <iomanip>
#include <set>

namespace atpg {

void Engine::cones() {
    if (options.cones.empty()) return;
    const Netlist &design = netlist;
    std::unordered_map<std::string, int> instanceByName;
    for (size_t i = 0; i < design.instances.size(); i++) instanceByName[design.instances[i].name] = static_cast<int>(i);
    std::vector<std::vector<int>> faultsOfInstance(design.instances.size());
    std::vector<std::vector<int>> faultsOfPort(design.ports.size());
    for (size_t f = 0; f < faults.faults.size(); f++) {
        const Fault &fault = faults.faults[f];
        if (fault.port >= 0) faultsOfPort[fault.port].push_back(static_cast<int>(f));
        else faultsOfInstance[fault.instance].push_back(static_cast<int>(f));
    }
    auto pinFaults = [&](int instance, int pin, std::set<int> &into) {
        for (int f : faultsOfInstance[instance])
            if (faults.faults[f].pin == pin) into.insert(f);
    };

    std::ofstream out(options.out + "/cones.txt");
    out << "# Fanin cones back to flops and ports, written by dft/atpg\n";
    static const char *classNames[] = {"--", "DT", "PT", "UD", "AU", "ND"};
    for (auto &name : options.cones) {
        size_t slash = name.rfind('/');
        if (slash == std::string::npos) fail("--cone takes INSTANCE/PIN, not " + name);
        auto found = instanceByName.find(name.substr(0, slash));
        if (found == instanceByName.end()) fail("--cone: no instance " + name.substr(0, slash));
        int instance = found->second;
        const Cell &cell = library.cells[design.instances[instance].cell];
        int pin = cell.pinIndex(name.substr(slash + 1));
        if (pin < 0) fail("--cone: cell " + cell.name + " has no pin " + name.substr(slash + 1));

        std::set<int> members;
        std::vector<bool> seen(design.nets.size(), false);
        std::vector<int> work;
        auto pushInputs = [&](int cellInstance) {
            const Cell &model = library.cells[design.instances[cellInstance].cell];
            for (size_t k = 0; k < model.pins.size(); k++) {
                if (model.pins[k].direction != PinDirection::Input) continue;
                pinFaults(cellInstance, static_cast<int>(k), members);
                int net = design.instances[cellInstance].pinNets[k];
                if (net >= 0 && !seen[net]) {
                    seen[net] = true;
                    work.push_back(net);
                }
            }
        };
        pinFaults(instance, pin, members);
        if (cell.pins[pin].direction == PinDirection::Output) {
            if (cell.sequential.kind != Sequential::FlipFlop && !cell.macro) pushInputs(instance);
        } else {
            int net = design.instances[instance].pinNets[pin];
            if (net >= 0) {
                seen[net] = true;
                work.push_back(net);
            }
        }
        int flops = 0, ports = 0;
        while (!work.empty()) {
            int net = work.back();
            work.pop_back();
            const Net &current = design.nets[net];
            if (current.driverPort >= 0) {
                for (int f : faultsOfPort[current.driverPort]) members.insert(f);
                ports++;
                continue;
            }
            if (current.driverInstance < 0) continue;
            const Cell &driver = library.cells[design.instances[current.driverInstance].cell];
            if (driver.macro) continue;
            pinFaults(current.driverInstance, current.driverPin, members);
            if (driver.sequential.kind == Sequential::FlipFlop) {
                flops++;
                continue;
            }
            pushInputs(current.driverInstance);
        }

        std::map<std::string, long> byReason;
        long all = 0, detected = 0, untestable = 0, collapsed = 0;
        for (int f : members) {
            const Fault &fault = faults.faults[f];
            all++;
            if (fault.representative == f) collapsed++;
            if (fault.cls == ClassDT) detected++;
            if (fault.cls == ClassUD) untestable++;
            byReason[std::string(classNames[fault.cls]) + " " + fault.reason]++;
        }
        double coverage = all - untestable ? 100.0 * detected / (all - untestable) : 0.0;
        out << "\ncone " << name << ": " << all << " faults (" << collapsed << " collapsed) back to " << flops
            << " flops and " << ports << " ports, test coverage " << std::fixed << std::setprecision(2) << coverage
            << "%\n";
        for (auto &item : byReason) out << "  " << std::left << std::setw(20) << item.first << std::right << item.second << "\n";
        out << "  not detected:\n";
        for (int f : members) {
            const Fault &fault = faults.faults[f];
            if (fault.cls == ClassDT) continue;
            out << "    " << faults.siteName(model, f) << " " << (fault.stuck ? "sa1" : "sa0") << " "
                << classNames[fault.cls] << " " << fault.reason << "\n";
        }
        logLine("cone " + name + ": " + std::to_string(all) + " faults, test coverage " + std::to_string(coverage));
    }
}

}  // namespace atpg
