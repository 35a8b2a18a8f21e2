"""Each of our own checks must fail on a damaged copy of its input, with a line that the input itself does not give."""
# Run as: python3 tests/test_own_checks.py WORK [NAME...]
# The environment gives the command LAYOUT, and the inputs FINAL_DB, FINAL_DEF,
# FINAL_NETLIST, STITCHED_NETLIST, CELL_MODELS and POWER_DUMPS (the folder of the power check's dumps).
# SCAN_CAPTURE_CASE=1 adds the scan check's capture case.

import os
import re
import shlex
import subprocess
import sys

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")


def run(command, environment=None, log=None):
    """Runs a command from the project's root and gives its status and output."""
    merged = dict(os.environ, **(environment or {}))
    result = subprocess.run(command, cwd=ROOT, env=merged, stdin=subprocess.DEVNULL,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if log:
        with open(log, "w") as handle:
            handle.write(result.stdout)
    return result.returncode, result.stdout


def layout(script, environment, log):
    return run(shlex.split(os.environ["LAYOUT"]) + [script], environment, log)


class Test:
    def __init__(self, work):
        self.work = work
        self.passed = 0
        self.failed = 0

    def judge(self, name, damaged, undamaged, expected):
        """The damaged run must fail with an expected line that the undamaged run does not give."""
        status, output = damaged
        clean_lines = set(line.strip() for line in undamaged[1].splitlines())
        hit = [line.strip() for line in output.splitlines() if re.search(expected, line)]
        new = [line for line in hit if line not in clean_lines]
        if status != 0 and new:
            print("pass  %s: %s" % (name, new[0]))
            self.passed += 1
        else:
            if status == 0:
                reason = "the check passed the damaged input"
            elif not hit:
                reason = "the check failed the damaged input, but not with /%s/" % expected
            else:
                reason = "the undamaged input fails the same way (%s)" % hit[0]
            print("FAIL  %s: %s" % (name, reason))
            self.failed += 1

    def damage_layout(self, damage):
        damaged = os.path.join(self.work, damage + ".odb")
        status, output = layout("tests/damage_layout.tcl", {"DAMAGE": damage, "LAYOUT_DB": os.environ["FINAL_DB"],
                                                            "DAMAGED_DB": damaged},
                                os.path.join(self.work, damage + "_damage.log"))
        return damaged if status == 0 else None

    def layout_check(self, name, damage, script, expected, environment=None):
        damaged = self.damage_layout(damage)
        if damaged is None:
            print("FAIL  %s: the damaged layout could not be written (%s_damage.log)" % (name, damage))
            self.failed += 1
            return
        environment = environment or {}
        clean = layout(script, dict(environment, LAYOUT_DB=os.environ["FINAL_DB"]),
                       os.path.join(self.work, name + "_clean.log"))
        bad = layout(script, dict(environment, LAYOUT_DB=damaged), os.path.join(self.work, name + "_damaged.log"))
        self.judge(name, bad, clean, expected)

    def skew(self):
        self.layout_check("skew", "late_sink", "scripts/check_skew.tcl", r"^FAIL skew .* over", {"SKEW_CORNER": "slow"})

    def decap(self):
        self.layout_check("decap", "no_decap", "scripts/check_decap.tcl", r"^FAIL decap share")

    def spares_reach(self):
        self.layout_check("spares_reach", "spares_west", "scripts/check_spares.tcl", r"^FAIL .*core points lie beyond")

    def spares_tied(self):
        self.layout_check("spares_tied", "spare_untied", "scripts/check_spares.tcl", r"^FAIL .*spare inputs not tied")

    def spares_floating(self):
        self.layout_check("spares_floating", "spare_used_floating", "scripts/check_spares.tcl",
                          r"^FAIL .*inputs of used spares have no driver")

    def utilization(self):
        # Every standard cell is listed twice, which doubles their area
        source = os.environ["FINAL_DEF"]
        damaged = os.path.join(self.work, "doubled.def")
        text = open(source).read()
        start = text.index("\nCOMPONENTS ")
        end = text.index("\nEND COMPONENTS", start)
        body = text[start:end]
        copies = re.findall(r"^ *- (\S+) (sg13g2_\S+) (.*?;)\s*$", body, re.M | re.S)
        extra = "".join("\n    - %s_copy %s %s" % (name, master, rest) for name, master, rest in copies
                        if not re.match(r"sg13g2_(fill|decap)", master))
        count = int(re.match(r"\nCOMPONENTS (\d+)", body).group(1)) + extra.count("\n    - ")
        body = re.sub(r"^\nCOMPONENTS \d+", "\nCOMPONENTS %d" % count, body)
        open(damaged, "w").write(text[:start] + body + extra + text[end:])
        clean = layout("scripts/check_utilization.tcl", {"LAYOUT_DEF": source},
                       os.path.join(self.work, "utilization_clean.log"))
        bad = layout("scripts/check_utilization.tcl", {"LAYOUT_DEF": damaged},
                     os.path.join(self.work, "utilization_damaged.log"))
        self.judge("utilization", bad, clean, r"^FAIL utilization .* lies outside")

    def power(self):
        # The idle window's dump is replaced by the full-load one
        dumps = os.environ["POWER_DUMPS"]
        peak, idle = os.path.join(dumps, "peak.vcd"), os.path.join(dumps, "idle.vcd")
        if not (os.path.isfile(peak) and os.path.isfile(idle)):
            print("FAIL  power: no dumps in %s, as the power check has not run" % dumps)
            self.failed += 1
            return
        environment = {"LAYOUT_DB": os.environ["FINAL_DB"], "PEAK_VCD": peak}
        clean = layout("scripts/check_idle_power.tcl", dict(environment, IDLE_VCD=idle),
                       os.path.join(self.work, "power_clean.log"))
        bad = layout("scripts/check_idle_power.tcl", dict(environment, IDLE_VCD=peak),
                     os.path.join(self.work, "power_damaged.log"))
        self.judge("power", bad, clean, r"^FAIL idle standard-cell power is .* over")
        if os.environ.get("IDLE_LIMIT_MW"):
            self.judge("power_limit", bad, clean, r"^FAIL idle standard-cell power [0-9.]+ mW is over")

    def scan(self):
        damaged = os.path.join(self.work, "swapped.v")
        status, output = run(["python3", "tests/damage_netlist.py", os.environ["FINAL_NETLIST"], damaged, "0"])
        print(output.strip())
        if status != 0:
            print("FAIL  scan: no damaged netlist")
            self.failed += 1
            return
        arguments = [os.environ["STITCHED_NETLIST"], os.environ["CELL_MODELS"]]
        clean = run(["bash", "scripts/check_scan.sh", os.environ["FINAL_NETLIST"]] + arguments
                    + [os.path.join(self.work, "scan_clean")], log=os.path.join(self.work, "scan_clean.log"))
        bad = run(["bash", "scripts/check_scan.sh", damaged] + arguments + [os.path.join(self.work, "scan_damaged")],
                  log=os.path.join(self.work, "scan_damaged.log"))
        self.judge("scan", bad, clean, r"^FAIL  chain 0: .* flops wrong")

    def scan_capture(self):
        # A bank gate's test input tied high, so that its bank is clocked in capture whatever its enable: the
        # first bank gate, and the first capture RAM's read gate, which loads the macro's read data
        settings = open(os.path.join(ROOT, "flow", "settings.tcl")).read()
        root = re.compile(re.search(r"^set root_gate_pattern \{(.*)\}$", settings, re.M).group(1))
        text = open(os.environ["FINAL_NETLIST"]).read()
        gates = [match for match in re.finditer(r"sg13g2_slgcp_1 \\(\S+)\s+\([^;]*?\.SCE\(([^)]+)\)", text)
                 if not root.search(match.group(1))]
        if not gates:
            print("FAIL  scan_capture: no bank gate in %s" % os.environ["FINAL_NETLIST"])
            self.failed += 1
            return
        read_gates = [gate for gate in gates if "u_capture_ram_" in gate.group(1)]
        if not read_gates:
            print("FAIL  scan_capture: no capture RAM read gate in %s" % os.environ["FINAL_NETLIST"])
            self.failed += 1
            return
        arguments = [os.environ["STITCHED_NETLIST"], os.environ["CELL_MODELS"]]
        clean = run(["bash", "scripts/check_scan.sh", os.environ["FINAL_NETLIST"]] + arguments
                    + [os.path.join(self.work, "capture_clean")], log=os.path.join(self.work, "capture_clean.log"))
        if clean[0] != 0:
            print("FAIL  scan_capture: the undamaged netlist fails the scan check (capture_clean.log)")
            self.failed += 1
            return
        for index, gate in enumerate([gates[0], read_gates[0]]):
            damaged = os.path.join(self.work, "gate_on_one_%d.v" % index)
            open(damaged, "w").write(text[:gate.start(2)] + "1'b1" + text[gate.end(2):])
            print("%s: SCE of %s tied to 1'b1 in place of %s" % (damaged, gate.group(1), gate.group(2)))
            bad = run(["bash", "scripts/check_scan.sh", damaged] + arguments
                      + [os.path.join(self.work, "capture_damaged_%d" % index)],
                      log=os.path.join(self.work, "capture_damaged_%d.log" % index))
            self.judge("scan_capture", bad, clean, r"^FAIL  %s: .* wrong, first at " % re.escape(gate.group(1)))

    def reset(self):
        # The AXI4-Lite slave's write response loses its reset
        files = [line for line in run(["python3", "-c", "import json; print('\\n'.join(json.load("
                                                         "open('design.json'))['files']))"])[1].splitlines() if line]
        original = os.path.join(ROOT, "rtl", "ircr_axil.v")
        text = open(original).read()
        damaged_text, count = re.subn(r"\n\s*s_axil_bvalid\s*<=\s*1'b0;", "", text, count=1)
        if count != 1:
            print("FAIL  reset: rtl/ircr_axil.v has no reset of s_axil_bvalid to remove")
            self.failed += 1
            return
        damaged = os.path.join(self.work, "ircr_axil.v")
        open(damaged, "w").write(damaged_text)
        swapped = [damaged if path.endswith("/ircr_axil.v") else path for path in files]
        clean = run(["bash", "scripts/check_reset_x.sh", os.path.join(self.work, "reset_clean")],
                    log=os.path.join(self.work, "reset_clean.log"))
        bad = run(["bash", "scripts/check_reset_x.sh", os.path.join(self.work, "reset_damaged")] + swapped,
                  log=os.path.join(self.work, "reset_damaged.log"))
        self.judge("reset", bad, clean, r"^FAIL  s_axil_bvalid unknown")


TESTS = ["skew", "decap", "spares_reach", "spares_tied", "spares_floating", "utilization", "power", "scan", "reset"]

# Builds whose bank gates take the scan enable also run the scan check's capture case
if os.environ.get("SCAN_CAPTURE_CASE") == "1":
    TESTS.insert(TESTS.index("scan") + 1, "scan_capture")


def main():
    if len(sys.argv) < 2:
        print("usage: python3 tests/test_own_checks.py WORK [NAME...]")
        return 2
    work = os.path.abspath(sys.argv[1])
    os.makedirs(work, exist_ok=True)
    test = Test(work)
    for name in sys.argv[2:] or TESTS:
        try:
            getattr(test, name)()
        except (KeyError, OSError, ValueError, AttributeError) as error:
            print("FAIL  %s: cannot run (%s: %s)" % (name, type(error).__name__, error))
            test.failed += 1
    print("%d passed, %d failed" % (test.passed, test.failed))
    return 1 if test.failed else 0


if __name__ == "__main__":
    sys.exit(main())
