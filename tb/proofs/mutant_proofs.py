#!/usr/bin/env python3
# Equivalence proofs of surviving mutants

import argparse
import json
import os
import re
import subprocess
import sys
import time

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
CLOCK_GATE = "rtl/common/clock_gate.v"
SEQUENCER = "rtl/slice/miss_sequencer.v"
SLICE_INPUT = "rtl/slice/slice_input.v"
TAGS = "rtl/slice/tile_tags.v"
ARBITER = "rtl/top/l2_arbiter.v"

# Functional mode, as the sign-off's [[inserted]] table and the specification's case analysis hold them
HELD_LOW = ("scan_en", "test_mode")

REQUEST_LOAD = """        if (request_load) begin
            l2_req_write <= request_write;
            l2_req_addr <= {slot_address, 5'd0, request_data};
            l2_req_len <= request_write ? evict_length : read_length;
        end
"""
MISS_TILE_LOAD = """        if (miss_go) begin
            miss_tile <= head_tile;
        end
"""

# Where the compared signals go in the levels above: a signal that must exist, and the
# readers of it that the proof does not allow, which must be none
WIRING = {
    "request_fields": [
        ("depth_slice/w:l2_req_addr", "%co1 depth_slice/w:l2_req_addr %d"),
        ("depth_slice/w:l2_req_len", "%co1 depth_slice/w:l2_req_len %d"),
        ("depth_unit/w:request_address", "%co1 depth_unit/w:request_address %d depth_unit/c:arbiter %d"),
        ("depth_unit/w:request_length", "%co1 depth_unit/w:request_length %d depth_unit/c:arbiter %d"),
    ],
    "miss_tile": [
        ("depth_slice/w:miss_tile depth_slice/w:internal_q* %u",
         "%co1 depth_slice/w:miss_tile %d depth_slice/w:internal_q* %d depth_slice/c:tags %d "
         "depth_slice/w:issue_internal %co1 %d"),
        ("*tile_tags*/w:fill_tile", "%co1 *tile_tags*/w:fill_tile %d *tile_tags*/w:*filling %co1 %d"),
    ],
}


class Proof:
    def __init__(self, name, mutant, text, top, sources, edit, fault, wrapper, wiring=None):
        self.name = name
        self.mutant = mutant
        self.text = text
        self.top = top
        self.sources = sources
        self.edit = edit
        self.fault = fault
        self.wrapper = wrapper
        self.wiring = wiring


def request_hold(line):
    return REQUEST_LOAD.rstrip("\n") + " else begin\n            " + line + "\n        end\n"


# Each proof names the mutant by its text, because the numbers follow the draw. The
# fault is a broken variant of the same proof, which must fail.
PROOFS = [
    Proof("request_address", "block 29",
          "miss_sequencer l2_req_addr[0] cleared when the request register opens without a load",
          "miss_sequencer", [SEQUENCER],
          (REQUEST_LOAD, request_hold("l2_req_addr[0] <= 1'b0;")),
          (REQUEST_LOAD, REQUEST_LOAD.replace("5'd0, request_data}", "5'd0, 1'b0}")),
          "held_fields", "request_fields"),
    Proof("request_length", "block 100",
          "miss_sequencer l2_req_len reloaded when the request register opens without a load",
          "miss_sequencer", [SEQUENCER],
          (REQUEST_LOAD, request_hold("l2_req_len <= request_write ? evict_length : read_length;")),
          (REQUEST_LOAD, REQUEST_LOAD.replace("evict_length : read_length", "evict_length : 6'd0")),
          "held_fields", "request_fields"),
    Proof("arbiter_fields", "blocks 29 and 100",
          "the arbiter reads no slice's address or length while that slice requests nothing",
          "l2_arbiter", [ARBITER], None, None, "arbiter_fields", "request_fields"),
    Proof("miss_tile", "block 97",
          "miss_sequencer miss_tile reloaded from the FIFO head in every cycle of a sequence",
          "miss_sequencer", [SEQUENCER, TAGS],
          (MISS_TILE_LOAD, "        miss_tile <= head_tile;\n"),
          None, "miss_tile", "miss_tile"),
    Proof("head_hold", "block 97",
          "slice_input keeps its head while it is not popped, under the credit rule",
          "slice_input", [SLICE_INPUT], None, None, "head_hold"),
]

GATE = re.compile(r"clock_gate\s+\w+\s*\(\s*\.clk\s*\(\s*clk\s*\)\s*,\s*\.enable\s*\((?P<enable>.*?)\)\s*,"
                  r"\s*\.test_enable\s*\(\s*scan_en\s*\)\s*,\s*\.gated_clk\s*\(\s*(?P<clock>\w+)\s*\)\s*\)\s*;",
                  re.DOTALL)


def gates_as_enables(text, source):
    """Clock every register group on clk with its gate's enable as a register enable. With
    the test enable low this is the gate's cycle behaviour, and it keeps the proof on one
    clock, where a latch and a derived clock would double its steps."""
    gates = [(match.group("enable").strip(), match.group("clock")) for match in GATE.finditer(text)]
    if text.count("clock_gate ") != len(gates):
        raise RuntimeError("%s: %d clock gates, %d of them read" % (source, text.count("clock_gate "), len(gates)))
    for enable, clock in gates:
        block = "always @(posedge %s) begin" % clock
        if block not in text:
            raise RuntimeError("%s: no register group on %s" % (source, clock))
        text = text.replace(block, "always @(posedge clk) if (%s) begin" % enable)
        if len(re.findall(r"\b%s\b" % clock, text)) != 2:
            raise RuntimeError("%s: %s is used outside its gate and register groups" % (source, clock))
    return text


def check_wiring(kind, work):
    """Hold the levels above to the use that the proof assumes: the sequencer's request
    fields leave the slice unread, the slices' reach only the arbiter, and the miss tile
    is read only by the tags at the fill and by logic that the internal issue selects."""
    sources = [os.path.join(ROOT, folder, name) for folder in ("rtl/common", "rtl/slice", "rtl/top")
               for name in sorted(os.listdir(os.path.join(ROOT, folder))) if name.endswith(".v")]
    script = ["read_verilog -sv %s" % " ".join(sources), "hierarchy -top depth_unit", "proc", "opt_clean"]
    for signal, readers in WIRING[kind]:
        script += ["select -assert-min 1 %s" % signal, "select -assert-none %s %s" % (signal, readers)]
    result = subprocess.run(["yosys", "-q", "-p", "; ".join(script)], cwd=work,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(os.path.join(work, "wiring.log"), "w") as handle:
        handle.write(result.stdout)
    if result.returncode != 0:
        raise RuntimeError("wiring differs from the proof's assumption, see %s" % os.path.join(work, "wiring.log"))


def ports_of(module, source, work):
    """Return the module's ports as (name, direction, width) from Yosys."""
    script = "read_verilog -sv %s; read_verilog -sv %s; hierarchy -top %s; proc; write_json %s" % (
        os.path.join(ROOT, CLOCK_GATE), os.path.join(ROOT, source), module, os.path.join(work, "ports.json"))
    subprocess.run(["yosys", "-q", "-p", script], check=True, cwd=work,
                   stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL)
    with open(os.path.join(work, "ports.json")) as handle:
        ports = json.load(handle)["modules"][module]["ports"]
    return [(name, port["direction"], len(port["bits"])) for name, port in ports.items()]


def declaration(width):
    return "" if width == 1 else "[%d:0] " % (width - 1)


def inputs_list(ports):
    return ",\n".join("    input %s%s" % (declaration(width), name) for name, direction, width in ports
                      if direction == "input" and name not in HELD_LOW)


def held_low(ports):
    return "\n".join("    wire %s = 1'b0;" % name for name, direction, _ in ports
                     if direction == "input" and name in HELD_LOW)


def wires(ports, prefix):
    return "\n".join("    wire %s%s%s;" % (declaration(width), prefix, name)
                     for name, direction, width in ports if direction == "output")


def connections(ports, rename):
    return ",\n".join("        .%s(%s)" % (name, rename.get(name, name)) for name, _, _ in ports)


def outputs_to(ports, prefix):
    return {name: prefix + name for name, direction, _ in ports if direction == "output"}


def compare(ports, held):
    """Assert every output equal in both copies, those in held only while their qualifier is high."""
    lines = []
    for name, direction, _ in ports:
        if direction == "output":
            check = "assert (a_%s == b_%s);" % (name, name)
            lines.append("        if (%s) %s" % (held[name], check) if name in held else "        " + check)
    return "\n".join(lines)


def pair(ports, first, second, held, extra_inputs="", declarations="", environment="", free=None):
    """Two copies on the same inputs, every output compared. Inputs that are not free
    come from the declarations."""
    inputs = inputs_list(ports if free is None else free) + extra_inputs
    return """module proof (
%s
);
%s
%s
%s
%s
%s

    %s original (
%s
    );

    %s mutant (
%s
    );

    always @(*) begin
%s
    end
endmodule
""" % (inputs, held_low(ports), wires(ports, "a_"), wires(ports, "b_"), declarations, environment,
       first[0], connections(ports, dict(outputs_to(ports, "a_"), **first[1])),
       second[0], connections(ports, dict(outputs_to(ports, "b_"), **second[1])), compare(ports, held))


def held_fields_wrapper(ports, mutant_module, fault):
    """The request fields must agree whenever a request is up."""
    held = {"l2_req_addr": "a_l2_req_valid", "l2_req_len": "a_l2_req_valid"}
    return pair(ports, ("miss_sequencer", {}), (mutant_module, {}), held)


def arbiter_fields_wrapper(ports, mutant_module, fault):
    """The second arbiter sees arbitrary request fields for every slice whose request line is low."""
    shown = "!request_valid" if fault else "request_valid"
    extra = ",\n    input [239:0] junk_address,\n    input [47:0] junk_length"
    declarations = """    wire [239:0] other_address;
    wire [47:0] other_length;

    genvar slice;
    generate
        for (slice = 0; slice < 8; slice = slice + 1) begin : fields
            assign other_address[30 * slice +: 30] = %s[slice] ? request_address[30 * slice +: 30] : junk_address[30 * slice +: 30];
            assign other_length[6 * slice +: 6] = %s[slice] ? request_length[6 * slice +: 6] : junk_length[6 * slice +: 6];
        end
    endgenerate""" % (shown, shown)
    return pair(ports, ("l2_arbiter", {}),
                ("l2_arbiter", {"request_address": "other_address", "request_length": "other_length"}),
                {}, extra, declarations)


def miss_tile_wrapper(ports, mutant_module, fault):
    """Both sequencers read one tag store, which the original drives; it reads the tile
    only at the fill, which is compared. The FIFO head keeps its tile and stays valid
    while it is not popped, as proof head_hold shows of slice_input. The tile is also
    compared for the rebuild's internal quads. The plane-fit result stays a free input,
    so the tag store's planes drop out."""
    held = {"miss_tile": "a_fill_done | a_issue_internal"}
    tags = ("victim_choice", "selected_valid", "selected_dirty", "selected_tile", "dirty_found",
            "dirty_slot", "lookup_hit")
    free = [port for port in ports if port[0] not in tags]
    extra = """,
    input touch_valid,
    input [2:0] touch_slot,
    input update_valid,
    input update_last,
    input [2:0] update_slot,
    input [3:0] update_quad,
    input [15:0] update_written,
    input [103:0] update_plane,
    input compare_valid,
    input [2:0] compare_slot,
    input [103:0] compare_plane,
    input clear_fit"""
    declarations = """    wire [2:0] victim_choice;
    wire selected_valid;
    wire selected_dirty;
    wire selected_fit_tags;
    wire [15:0] selected_tile;
    wire [103:0] selected_plane;
    wire dirty_found;
    wire [2:0] dirty_slot;
    wire lookup_hit;
    wire [2:0] lookup_slot;
    reg hold = 1'b0;
    reg [15:0] held_tile = 16'd0;

    always @(posedge clk) begin
        hold <= rst_n & head_valid & !a_pop;
        held_tile <= head_tile;
    end"""
    head_rule = "" if fault else "        if (hold) assume (head_valid && head_tile == held_tile);\n"
    environment = """
    always @(*) begin
%s    end

    tile_tags tags (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .lookup_tile(head_tile),
        .lookup_hit(lookup_hit),
        .lookup_slot(lookup_slot),
        .touch_valid(touch_valid),
        .touch_slot(touch_slot),
        .update_valid(update_valid),
        .update_last(update_last),
        .update_slot(update_slot),
        .update_quad(update_quad),
        .update_written(update_written),
        .update_plane(update_plane),
        .compare_valid(compare_valid),
        .compare_slot(compare_slot),
        .compare_plane(compare_plane),
        .pattern_uniform(pattern_uniform),
        .clear_fit(clear_fit),
        .select_slot(a_victim),
        .selected_valid(selected_valid),
        .selected_dirty(selected_dirty),
        .selected_fit(selected_fit_tags),
        .selected_tile(selected_tile),
        .selected_plane(selected_plane),
        .victim_slot(victim_choice),
        .dirty_found(dirty_found),
        .dirty_slot(dirty_slot),
        .fill_done(a_fill_done),
        .fill_tile(a_miss_tile),
        .clean(a_clean),
        .invalidate(a_invalidate)
    );""" % head_rule
    return pair(ports, ("miss_sequencer", {}), (mutant_module, {}), held, extra, declarations, environment, free)


def head_hold_wrapper(ports, mutant_module, fault):
    """The input FIFO fed under the interface's credit rule: its head keeps its tile and
    stays valid at every edge that does not pop it."""
    credit_rule = "" if fault else "        if (credits == 4'd0) assume (!quad_valid);\n"
    return """module proof (
%s
);
%s
    wire quad_credit;
    wire head_valid;
    wire [139:0] head_data;
    wire [15:0] head_tile;
    wire empty;
    reg [3:0] credits = 4'd0;
    reg held = 1'b0;
    reg [15:0] held_tile = 16'd0;

    // Quads arrive only against credits that the slice has granted since its reset
    always @(posedge clk) begin
        if (!rst_n) begin
            credits <= 4'd0;
        end else begin
            credits <= credits + {3'd0, quad_credit} - {3'd0, quad_valid};
        end
        held <= rst_n & head_valid & !pop;
        held_tile <= head_tile;
    end

    always @(*) begin
%s        if (pop) assume (head_valid);
        if (held) assert (head_valid && head_tile == held_tile);
    end

    slice_input fifo (
%s
    );
endmodule
""" % (inputs_list(ports), held_low(ports), credit_rule, connections(ports, {}))


WRAPPERS = {"held_fields": held_fields_wrapper, "arbiter_fields": arbiter_fields_wrapper,
            "miss_tile": miss_tile_wrapper, "head_hold": head_hold_wrapper}


def run_proof(proof, out, fault, timeout):
    work = os.path.join(out, proof.name + ("_fault" if fault else ""))
    os.makedirs(work, exist_ok=True)
    if proof.wiring:
        check_wiring(proof.wiring, work)
    top_source = {"miss_sequencer": SEQUENCER, "l2_arbiter": ARBITER, "slice_input": SLICE_INPUT}[proof.top]
    ports = ports_of(proof.top, top_source, work)

    # Copy every source with its gates as enables, and the mutated one under a name of its own
    files = [os.path.join(ROOT, CLOCK_GATE)]
    for source in proof.sources:
        with open(os.path.join(ROOT, source)) as handle:
            text = handle.read()
        copy = os.path.join(work, os.path.basename(source))
        with open(copy, "w") as handle:
            handle.write(gates_as_enables(text, source))
        files.append(copy)
    mutant_module = proof.top
    edit = proof.fault if fault and proof.fault else proof.edit
    if edit:
        with open(os.path.join(ROOT, top_source)) as handle:
            text = handle.read()
        old, new = edit
        if text.count(old) != 1:
            raise RuntimeError("the mutated text is not found once in %s" % top_source)
        mutant_module = proof.top + "_mutant"
        text = re.sub(r"\bmodule %s\b" % proof.top, "module " + mutant_module, text.replace(old, new), count=1)
        mutant_file = os.path.join(work, "mutant.v")
        with open(mutant_file, "w") as handle:
            handle.write(gates_as_enables(text, "mutant of " + top_source))
        files.append(mutant_file)

    wrapper_file = os.path.join(work, "proof.sv")
    with open(wrapper_file, "w") as handle:
        handle.write(WRAPPERS[proof.wrapper](ports, mutant_module, fault))

    # Start every register at zero, as the mutant check's own proofs do. Map to gates first
    # and give undefined constants (out-of-range part selects) the value 0 in both copies.
    script = ["read_verilog -sv %s" % os.path.basename(f) for f in files]
    script += ["read_verilog -sv -formal proof.sv", "prep -top proof", "techmap", "opt -fast",
               "setundef -zero", "setundef -zero -init"]
    sby = "[options]\nmode prove\ntimeout %d\n\n[engines]\nabc pdr\n\n[script]\n%s\n\n[files]\n%s\n%s\n" % (
        timeout, "\n".join(script), "\n".join(files), wrapper_file)
    sby_file = os.path.join(work, "proof.sby")
    with open(sby_file, "w") as handle:
        handle.write(sby)

    started = time.time()
    result = subprocess.run(["sby", "-f", "-d", os.path.join(work, "run"), sby_file],
                            cwd=work, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    with open(os.path.join(work, "sby.log"), "w") as handle:
        handle.write(result.stdout)
    status = "ERROR"
    for line in result.stdout.splitlines():
        if "DONE (" in line:
            status = line.split("DONE (")[1].split(",")[0]
    return status, time.time() - started


def main():
    parser = argparse.ArgumentParser(description="Prove surviving mutants equivalent at the ports they reach.")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "mutant_proofs"))
    parser.add_argument("--only", nargs="*", help="proof names")
    parser.add_argument("--fault", action="store_true", help="run each proof's broken variant, which must fail")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each proof")
    arguments = parser.parse_args()
    out = os.path.abspath(arguments.out)
    os.makedirs(out, exist_ok=True)

    ran = 0
    failed = 0
    for proof in PROOFS:
        if arguments.only and proof.name not in arguments.only:
            continue
        ran += 1
        print("mutant_proofs: %s (%s): %s" % (proof.name, proof.mutant, proof.text), flush=True)
        try:
            status, seconds = run_proof(proof, out, arguments.fault, arguments.timeout)
        except (RuntimeError, subprocess.CalledProcessError) as error:
            status, seconds = "ERROR: %s" % error, 0.0
        wanted = "FAIL" if arguments.fault else "PASS"
        if status != wanted:
            failed += 1
        print("mutant_proofs: %s %s in %.0f s, %s" % (proof.name, status, seconds,
                                                        "as wanted" if status == wanted else "not " + wanted),
              flush=True)
    if ran == 0:
        print("mutant_proofs: FAIL, no proof selected")
        return 1
    kind = "broken variants refuted" if arguments.fault else "proved"
    if failed:
        print("mutant_proofs: FAIL, %d of %d %s" % (ran - failed, ran, kind))
        return 1
    print("mutant_proofs: PASS, %d of %d %s" % (ran, ran, kind))
    return 0


if __name__ == "__main__":
    sys.exit(main())
