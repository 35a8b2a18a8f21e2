"""Copies rtl/ into OUT/mutant_N/rtl for each BIST and gating survivor N of the sign-off's mutant list, with
that one mutation applied by hand. The fault testbench must fail on every copy."""
# Run as: python3 tests/bist_survivors.py OUT

import os
import shutil
import sys

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
OUT = sys.argv[1] if len(sys.argv) > 1 else os.path.join(ROOT, "build", "faults")


def edit(path, old, new):
    s = open(path).read()
    assert s.count(old) == 1, (path, old, s.count(old))
    open(path, "w").write(s.replace(old, new))


def copy(n):
    rtl = os.path.join(OUT, "mutant_%d" % n, "rtl")
    shutil.rmtree(os.path.dirname(rtl), ignore_errors=True)
    shutil.copytree(os.path.join(ROOT, "rtl"), rtl)
    return rtl


def one_collar(rtl, old, new):
    """Only u_collar_capture_ram_3 takes the mutation, through a mutated copy of the collar module."""
    path = os.path.join(rtl, "ircr_bist_collar.v")
    s = open(path).read()
    assert s.count(old) == 1
    mutant = s.replace(old, new).replace("module ircr_bist_collar #(", "module ircr_bist_collar_mutant #(")
    open(path, "w").write(s + "\n" + mutant)
    top = os.path.join(rtl, "ircr.v")
    t = open(top).read()
    k = t.index(") u_collar_capture_ram_3 (")
    m = t.rindex("ircr_bist_collar #(", 0, k)
    open(top, "w").write(t[:m] + "ircr_bist_collar_mutant #(" + t[m + len("ircr_bist_collar #("):])


# 6: enable_preamble_ram stuck at 1 at the preamble RAM gate
rtl = copy(6)
edit(os.path.join(rtl, "ircr.v"), "        .enable    (enable_preamble_ram),", "        .enable    (1'b1),")

# 18: test input of the BIST gate stuck at 0
rtl = copy(18)
top = os.path.join(rtl, "ircr.v")
s = open(top).read()
i = s.index("ircr_clock_gate u_cg_bist (")
j = s.index(".test_mode (test_mode)", i)
open(top, "w").write(s[:j] + ".test_mode (1'b0)" + s[j + len(".test_mode (test_mode)"):])

# 21: bit 3 of the collar address inverted at pin A_BIST_ADDR of estimate RAM 0
rtl = copy(21)
edit(os.path.join(rtl, "ircr.v"), "        .bist_addr (est_bist_addr[7:0]),",
     "        .bist_addr ({est_bist_addr[7:4], ~est_bist_addr[3], est_bist_addr[2:0]}),")

# 25: bit 4 of ~count inverted in the address of the capture RAM 3 collar
rtl = copy(25)
one_collar(rtl, "    wire [ADDR_BITS-1:0] address = descending ? ~count : count;",
           "    wire [ADDR_BITS-1:0] address = descending ? (~count ^ (ADDR_BITS'(1) << 4)) : count;")

# 94: tap_done stuck at 1 as the condition of tap_fail <= fail
rtl = copy(94)
edit(os.path.join(rtl, "ircr_bist.v"), "            end else if (!tap_done) begin",
     "            end else if (!1'b1) begin")

# 106: !write_access stuck at 0 in read_access of the capture RAM 3 collar
rtl = copy(106)
one_collar(rtl, "    wire read_access   = running && !write_access;", "    wire read_access   = running && 1'b0;")

print(" ".join(str(number) for number in (6, 18, 21, 25, 94, 106)))
