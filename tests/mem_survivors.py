"""Copies the memory derivative's RTL into OUT/mutant_N/rtl for each survivor N of its sign-off's mutant list,
with that one mutation applied by hand. The derivative's fault testbench must fail on every copy."""
# Run as: python3 tests/mem_survivors.py SOURCE_RTL OUT

import os
import shutil
import sys

SOURCE = sys.argv[1]
OUT = sys.argv[2]


def edit(path, old, new):
    s = open(path).read()
    assert s.count(old) == 1, (path, old, s.count(old))
    open(path, "w").write(s.replace(old, new))


def copy(n):
    rtl = os.path.join(OUT, "mutant_%s" % n, "rtl")
    shutil.rmtree(os.path.dirname(rtl), ignore_errors=True)
    shutil.copytree(SOURCE, rtl)
    return rtl


def one_collar(rtl, instance, old, new):
    """Only the named collar instance takes the mutation, through a parameter that only it sets."""
    collar = os.path.join(rtl, "ircr_bist_collar.v")
    edit(collar, "    parameter FAIL_GROUPS  = 1\n", "    parameter FAIL_GROUPS  = 1,\n    parameter MUTANT       = 0\n")
    edit(collar, old, new)
    top = os.path.join(rtl, "ircr.v")
    t = open(top).read()
    k = t.index(") %s (" % instance)
    m = t.rindex("ircr_bist_collar #(\n", 0, k) + len("ircr_bist_collar #(\n")
    open(top, "w").write(t[:m] + "        .MUTANT       (1),\n" + t[m:])


# 3: the estimate collar's final_macro loads 1 in reset and while start is low (the only collar with
# FAIL_GROUPS above 1)
r = copy(3)
edit(os.path.join(r, "ircr_bist_collar.v"), "            final_macro   <= 1'b0;\n",
     "            final_macro   <= (FAIL_GROUPS > 1);\n")

# 102: est_access loads 1 in every cycle out of reset, as the mutated design ORs 1 into its next value
r = copy(102)
edit(os.path.join(r, "ircr_window.v"),
     "                default: begin\n                    state <= IDLE;\n                end\n            endcase\n",
     "                default: begin\n                    state <= IDLE;\n                end\n            endcase\n"
     "            est_access <= 1'b1;\n")

# 102, read literally: est_access loads 1 where the bus access is carried out
r = copy("102b")
edit(os.path.join(r, "ircr_window.v"),
     "                    if (!dp_busy) begin\n                        pre_access <= 1'b0;\n"
     "                        est_access <= 1'b0;\n",
     "                    if (!dp_busy) begin\n                        pre_access <= 1'b0;\n"
     "                        est_access <= 1'b1;\n")

# 7: enable_preamble_ram stuck at 1 at the preamble RAM gate
r = copy(7)
edit(os.path.join(r, "ircr.v"), "        .enable    (enable_preamble_ram),", "        .enable    (1'b1),")

# 17: the BIST gate's test input stuck at 0
r = copy(17)
top = os.path.join(r, "ircr.v")
t = open(top).read()
i = t.index("ircr_clock_gate u_cg_bist (")
j = t.index(".test_mode (test_mode)", i)
open(top, "w").write(t[:j] + ".test_mode (1'b0)" + t[j + len(".test_mode (test_mode)"):])

# 26: bit 4 of ~count inverted in the capture RAM 3 collar
r = copy(26)
one_collar(r, "u_collar_capture_ram_3", "    wire [ADDR_BITS-1:0] address = descending ? ~count : count;",
           "    wire [ADDR_BITS-1:0] address = descending ? (~count ^ ((MUTANT != 0) << 4)) : count;")

# 94: tap_done stuck at 1 as the condition of tap_fail <= fail
r = copy(94)
edit(os.path.join(r, "ircr_bist.v"), "            end else if (!tap_done) begin", "            end else if (!1'b1) begin")

# 107: !write_access stuck at 0 in the capture RAM 3 collar's read_access
r = copy(107)
one_collar(r, "u_collar_capture_ram_3", "    wire read_access   = running && !write_access;",
           "    wire read_access   = running && (MUTANT != 0 ? 1'b0 : !write_access);")

print("3 102 102b 7 17 26 94 107")
