import argparse
import os
import re
import sys

PDK = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
CELLS = os.path.join(PDK, "sg13g2_stdcell", "verilog")
SRAM_CORE = os.path.join(PDK, "sg13g2_sram", "verilog", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")


def fail(message):
    print("models: FAIL %s" % message)
    sys.exit(1)


def read(path):
    try:
        with open(path) as stream:
            return stream.read()
    except OSError as error:
        fail("missing input %s (%s)" % (path, error))


def cells(out, delay):
    # In zero-delay simulation a flop behind more clock buffers than its driver
    # takes the driver's new value, so every flop and latch gets a small delay on
    # its outputs. The clock gates keep none, since their output is a clock.
    udp = read(os.path.join(CELLS, "sg13g2_udp.v"))
    library = read(os.path.join(CELLS, "sg13g2_stdcell.v"))
    pieces = re.split(r"(?m)^(?=module )", library)
    delayed = 0
    for index, piece in enumerate(pieces):
        if not piece.startswith("module "):
            continue
        if not re.search(r"\bihp_(dff|latch)\w*\s*\(", piece) or "GCLK" in piece:
            continue
        changed, count = re.subn(r"(?m)^(\s*)buf \((Q|Q_N), ", r"\1buf #(%s) (\2, " % delay, piece)
        if count == 0:
            fail("no output buffer found in %s" % piece.split("(")[0])
        pieces[index] = changed
        delayed += 1
    if delayed < 10:
        fail("only %d sequential cells found in the cell models" % delayed)
    with open(out + ".tmp", "w") as stream:
        stream.write(udp)
        stream.write("".join(pieces))
    os.replace(out + ".tmp", out)
    print("wrote %s: %d sequential cells with %s ns on their outputs" % (out, delayed, delay))


def timed(out):
    # The kit's cells are at a 10 ps precision, to which Icarus rounds every
    # annotated path delay, so the timed copy is at 1 ps.
    text = read(os.path.join(CELLS, "sg13g2_udp.v")) + read(os.path.join(CELLS, "sg13g2_stdcell.v"))
    text, count = re.subn(r"(?m)^`timescale\s+1ns\s*/\s*10ps\s*$", "`timescale 1ns/1ps", text)
    if count < 10:
        fail("only %d timescale lines found in the cell models" % count)
    with open(out + ".tmp", "w") as stream:
        stream.write(text)
    os.replace(out + ".tmp", out)
    print("wrote %s: the kit's cells at 1 ps precision (%d timescale lines)" % (out, count))


SRAM_READS = [
    ("dr_a_r<= (mem_arr[A_ADDR_MUX] & ~A_BM_MUX) | (A_DIN_MUX & A_BM_MUX);",
     "dr_a_r<= stuck((mem_arr[A_ADDR_MUX] & ~A_BM_MUX) | (A_DIN_MUX & A_BM_MUX), A_ADDR_MUX);"),
    ("dr_a_r<=mem_arr[A_ADDR_MUX];", "dr_a_r<=stuck(mem_arr[A_ADDR_MUX], A_ADDR_MUX);"),
    ("dr_b_r<= (mem_arr[B_ADDR_MUX] & ~B_BM_MUX) | (B_DIN_MUX & B_BM_MUX);",
     "dr_b_r<= stuck((mem_arr[B_ADDR_MUX] & ~B_BM_MUX) | (B_DIN_MUX & B_BM_MUX), B_ADDR_MUX);"),
    ("dr_b_r<=mem_arr[B_ADDR_MUX];", "dr_b_r<=stuck(mem_arr[B_ADDR_MUX], B_ADDR_MUX);"),
]

SRAM_WRITES = [
    ("mem_arr[A_ADDR_MUX] <= (mem_arr[A_ADDR_MUX] & ~A_BM_MUX) | (A_DIN_MUX & A_BM_MUX);",
     "mem_arr[A_ADDR_MUX] <= (mem_arr[A_ADDR_MUX] & ~A_BM_MUX) | (A_DIN_MUX & A_BM_MUX);\n"
     "        if (couple_on && A_ADDR_MUX == couple_aggressor)\n"
     "            mem_arr[couple_victim] <= (mem_arr[couple_victim] & ~A_BM_MUX) | (A_DIN_MUX & A_BM_MUX);"),
    ("mem_arr[B_ADDR_MUX] <= (mem_arr[B_ADDR_MUX] & ~B_BM_MUX) | (B_DIN_MUX & B_BM_MUX);",
     "mem_arr[B_ADDR_MUX] <= (mem_arr[B_ADDR_MUX] & ~B_BM_MUX) | (B_DIN_MUX & B_BM_MUX);\n"
     "        if (couple_on && B_ADDR_MUX == couple_aggressor)\n"
     "            mem_arr[couple_victim] <= (mem_arr[couple_victim] & ~B_BM_MUX) | (B_DIN_MUX & B_BM_MUX);"),
]

# A macro whose hierarchical name holds +stuck_store (u_map_store or u_demap_store)
# and +stuck_partition (an instance name, or * for every partition) reads one bit
# of one word as 0 on both ports.
#
# A macro picked by +couple_store and +couple_partition in the same way has an
# idempotent coupling fault: a write to word +couple_aggressor also writes its
# data into word +couple_victim. The victim takes the value at the same edge as
# the aggressor, so a read of the victim in that cycle still returns the old word.
SRAM_FAULT = """
reg stuck_on;
integer stuck_address;
integer stuck_bit;
reg couple_on;
integer couple_aggressor;
integer couple_victim;

function automatic bit name_has(input string name, input string part);
    for (int index = 0; index + part.len() <= name.len(); index++) begin
        if (name.substr(index, index + part.len() - 1) == part) return 1'b1;
    end
    return 1'b0;
endfunction

initial begin : stuck_select
    string name;
    string store;
    string partition;
    stuck_on = 1'b0;
    stuck_address = 90;
    stuck_bit = 13;
    void'($value$plusargs("stuck_address=%d", stuck_address));
    void'($value$plusargs("stuck_bit=%d", stuck_bit));
    name = $sformatf("%m");
    partition = "*";
    void'($value$plusargs("stuck_partition=%s", partition));
    if ($value$plusargs("stuck_store=%s", store)) begin
        stuck_on = name_has(name, store) && (partition == "*" || name_has(name, {partition, "."}));
        if (stuck_on) $display("fault: %s reads bit %0d of word %0d as 0", name, stuck_bit, stuck_address);
    end
end

initial begin : couple_select
    string name;
    string store;
    string partition;
    couple_on = 1'b0;
    couple_aggressor = 90;
    couple_victim = 91;
    void'($value$plusargs("couple_aggressor=%d", couple_aggressor));
    void'($value$plusargs("couple_victim=%d", couple_victim));
    name = $sformatf("%m");
    partition = "*";
    void'($value$plusargs("couple_partition=%s", partition));
    if ($value$plusargs("couple_store=%s", store)) begin
        couple_on = name_has(name, store) && (partition == "*" || name_has(name, {partition, "."}));
        if (couple_on) $display("fault: %s writes of word %0d also write word %0d", name, couple_aggressor, couple_victim);
    end
end

function automatic [P_DATA_WIDTH-1:0] stuck(input [P_DATA_WIDTH-1:0] data, input [P_ADDR_WIDTH-1:0] address);
    stuck = data;
    if (stuck_on && address == stuck_address) stuck[stuck_bit] = 1'b0;
endfunction
"""


def sram(out):
    text = read(SRAM_CORE)
    for old, new in SRAM_READS:
        if text.count(old) != 1:
            fail("%s no longer holds '%s' exactly once" % (SRAM_CORE, old))
        text = text.replace(old, new)
    for old, new in SRAM_WRITES:
        if text.count(old) != 1:
            fail("%s no longer holds '%s' exactly once" % (SRAM_CORE, old))
        text = text.replace(old, new)
    anchor = "//memory array"
    if text.count(anchor) != 1:
        fail("%s has no '%s' line" % (SRAM_CORE, anchor))
    text = text.replace(anchor, SRAM_FAULT + "\n" + anchor)
    with open(out + ".tmp", "w") as stream:
        stream.write(text)
    os.replace(out + ".tmp", out)
    print("wrote %s: the kit's two-port core with a selectable stuck bit and coupled word pair" % out)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=["cells", "timed", "sram"])
    parser.add_argument("--out", required=True)
    parser.add_argument("--delay", default="0.1")
    arguments = parser.parse_args()
    os.makedirs(os.path.dirname(arguments.out) or ".", exist_ok=True)
    if arguments.kind == "cells":
        cells(arguments.out, arguments.delay)
    elif arguments.kind == "timed":
        timed(arguments.out)
    else:
        sram(arguments.out)


if __name__ == "__main__":
    main()
