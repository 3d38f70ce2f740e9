#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys

CONFIGURATIONS = ["design.json", "designs/kernite_rqt_8k.json"]
ECO1_CONFIGURATIONS = ["designs/kernite_rqt_eco1.json", "designs/kernite_rqt_8k_eco1.json"]
ECO2_CONFIGURATIONS = ["designs/kernite_rqt_8k_eco2.json"]

# the mutation check's two survivors, as its report names them
SURVIVORS = [
    ("92", "rtl/input_stage.sv", 129, "tu4_ok | tu4_cover", "tu4_ok | 1'b0"),
    ("101", "rtl/coef_buffer.sv", 112, "bank_write[0] | bank_read[0]", "bank_write[0] | 1'b1"),
]

# ECO 1's new logic in the patched copy: address decode, read mux and copy, reset and capture.
# Each changes one bit or one operator, except the two that restore release 1.1's decode.
ERROR_CTU = "rtl/config_regs.sv"
ECO1_MUTANTS = [
    ("write_map_1", ERROR_CTU, 106, "aw_address[7:5] == 3'd0", "1'b1"),
    ("write_map_0", ERROR_CTU, 106, "aw_address[7:5] == 3'd0", "1'b0"),
    ("write_map_a7", ERROR_CTU, 106, "aw_address[7:5]", "{1'b0, aw_address[6:5]}"),
    ("write_map_a5", ERROR_CTU, 106, "aw_address[7:5]", "{aw_address[7:6], 1'b0}"),
    ("write_map_old", ERROR_CTU, 106, "aw_address[7:5] == 3'd0", "aw_address[7:5] == 3'd0 && write_index != 3'd7"),
    ("read_map_1", ERROR_CTU, 155, "ar_address[7:5] == 3'd0", "1'b1"),
    ("read_map_0", ERROR_CTU, 155, "ar_address[7:5] == 3'd0", "1'b0"),
    ("read_map_a7", ERROR_CTU, 155, "ar_address[7:5]", "{1'b0, ar_address[6:5]}"),
    ("read_map_a5", ERROR_CTU, 155, "ar_address[7:5]", "{ar_address[7:6], 1'b0}"),
    ("read_map_old", ERROR_CTU, 155, "ar_address[7:5] == 3'd0", "ar_address[7:5] == 3'd0 && ar_address[4:2] != 3'd7"),
    ("mux_b0_0", ERROR_CTU, 166, "= read_error_ctu", "= {read_error_ctu[31:1], 1'b0}"),
    ("mux_b0_1", ERROR_CTU, 166, "= read_error_ctu", "= {read_error_ctu[31:1], 1'b1}"),
    ("mux_b7_0", ERROR_CTU, 166, "= read_error_ctu", "= {read_error_ctu[31:8], 1'b0, read_error_ctu[6:0]}"),
    ("mux_b31_1", ERROR_CTU, 166, "= read_error_ctu", "= {1'b1, read_error_ctu[30:0]}"),
    ("mux_b31_0", ERROR_CTU, 166, "= read_error_ctu", "= {1'b0, read_error_ctu[30:0]}"),
    ("copy_rst_1", ERROR_CTU, 187, "rst_n ? error_ctu", "1'b1 ? error_ctu"),
    ("copy_rst_0", ERROR_CTU, 187, "rst_n ? error_ctu", "1'b0 ? error_ctu"),
    ("copy_zero_b0", ERROR_CTU, 187, "32'd0", "32'd1"),
    ("copy_b0_inv", ERROR_CTU, 187, "? error_ctu :", "? error_ctu ^ 32'd1 :"),
    ("reset_lost", ERROR_CTU, 225, "error_ctu    <= 32'd0;", ""),
    ("reset_b0", ERROR_CTU, 225, "32'd0", "32'd1"),
    ("set_any_1", ERROR_CTU, 233, "error_set != 3'd0", "1'b1"),
    ("set_any_0", ERROR_CTU, 233, "error_set != 3'd0", "1'b0"),
    ("set_b0_0", ERROR_CTU, 233, "error_set != 3'd0", "{error_set[2:1], 1'b0} != 3'd0"),
    ("set_b1_0", ERROR_CTU, 233, "error_set != 3'd0", "{error_set[2], 1'b0, error_set[0]} != 3'd0"),
    ("set_b2_0", ERROR_CTU, 233, "error_set != 3'd0", "{1'b0, error_set[1:0]} != 3'd0"),
    ("first_1", ERROR_CTU, 233, "(error & ~error_clear) == 3'd0", "1'b1"),
    ("first_0", ERROR_CTU, 233, "(error & ~error_clear) == 3'd0", "1'b0"),
    ("and_or", ERROR_CTU, 233, "&& (error", "|| (error"),
    ("error_b0_0", ERROR_CTU, 233, "(error &", "({error[2:1], 1'b0} &"),
    ("error_b1_0", ERROR_CTU, 233, "(error &", "({error[2], 1'b0, error[0]} &"),
    ("error_b2_0", ERROR_CTU, 233, "(error &", "({1'b0, error[1:0]} &"),
    ("clear_b0_0", ERROR_CTU, 233, "~error_clear", "~{error_clear[2:1], 1'b0}"),
    ("clear_b1_0", ERROR_CTU, 233, "~error_clear", "~{error_clear[2], 1'b0, error_clear[0]}"),
    ("clear_b2_0", ERROR_CTU, 233, "~error_clear", "~{1'b0, error_clear[1:0]}"),
    ("clear_b0_1", ERROR_CTU, 233, "~error_clear", "~{error_clear[2:1], 1'b1}"),
    ("clear_b1_1", ERROR_CTU, 233, "~error_clear", "~{error_clear[2], 1'b1, error_clear[0]}"),
    ("clear_b2_1", ERROR_CTU, 233, "~error_clear", "~{1'b1, error_clear[1:0]}"),
    ("take_b0_0", ERROR_CTU, 234, "<= ctu_count", "<= {ctu_count[31:1], 1'b0}"),
    ("take_b0_1", ERROR_CTU, 234, "<= ctu_count", "<= {ctu_count[31:1], 1'b1}"),
    ("take_b7_0", ERROR_CTU, 234, "<= ctu_count", "<= {ctu_count[31:8], 1'b0, ctu_count[6:0]}"),
    ("take_b31_1", ERROR_CTU, 234, "<= ctu_count", "<= {1'b1, ctu_count[30:0]}"),
    ("take_b31_0", ERROR_CTU, 234, "<= ctu_count", "<= {1'b0, ctu_count[30:0]}"),
]

# ECO 2's new logic in its patched copy: the SCALE field's flag in the walker, its register and port,
# and bit 3 of ERROR's update, clear, reset, capture term, read copy and read mux
WALKER = "rtl/tree_walker.sv"
TOP = "rtl/kernite_rqt.sv"
ECO2_MUTANTS = [
    ("flag_1", WALKER, 444, "take_scale && beat_data[2:0] > 3'd4", "1'b1"),
    ("flag_0", WALKER, 444, "take_scale && beat_data[2:0] > 3'd4", "1'b0"),
    ("take_1", WALKER, 444, "take_scale &&", "1'b1 &&"),
    ("take_decoded", WALKER, 444, "take_scale &&", "is_scale &&"),
    ("take_or", WALKER, 444, "take_scale &&", "take_scale ||"),
    ("above_ge", WALKER, 444, "> 3'd4", ">= 3'd4"),
    ("above_lt", WALKER, 444, "> 3'd4", "< 3'd4"),
    ("limit_b0", WALKER, 444, "3'd4", "3'd5"),
    ("limit_b1", WALKER, 444, "3'd4", "3'd6"),
    ("limit_b2", WALKER, 444, "3'd4", "3'd0"),
    ("field_b0_0", WALKER, 444, "beat_data[2:0]", "{beat_data[2:1], 1'b0}"),
    ("field_b0_1", WALKER, 444, "beat_data[2:0]", "{beat_data[2:1], 1'b1}"),
    ("field_b1_0", WALKER, 444, "beat_data[2:0]", "{beat_data[2], 1'b0, beat_data[0]}"),
    ("field_b1_1", WALKER, 444, "beat_data[2:0]", "{beat_data[2], 1'b1, beat_data[0]}"),
    ("field_b2_0", WALKER, 444, "beat_data[2:0]", "{1'b0, beat_data[1:0]}"),
    ("field_b2_1", WALKER, 444, "beat_data[2:0]", "{1'b1, beat_data[1:0]}"),
    ("field_sign", WALKER, 444, "beat_data[2:0]", "beat_data[3:0]"),
    ("set_reset_b3", WALKER, 491, "4'd0", "4'd8"),
    ("set_b3_0", WALKER, 494, "{scale_clamped,", "{1'b0,"),
    ("set_b3_1", WALKER, 494, "{scale_clamped,", "{1'b1,"),
    ("port_old", TOP, 82, "logic [3:0]  error_set", "logic [2:0]  error_set"),
    ("update_set_b3_0", ERROR_CTU, 229, "| error_set", "| {1'b0, error_set[2:0]}"),
    ("update_set_b3_1", ERROR_CTU, 229, "| error_set", "| {1'b1, error_set[2:0]}"),
    ("update_hold_b3_0", ERROR_CTU, 229, "(error &", "({1'b0, error[2:0]} &"),
    ("update_clear_b3_0", ERROR_CTU, 229, "~error_clear", "~{1'b0, error_clear[2:0]}"),
    ("update_clear_b3_1", ERROR_CTU, 229, "~error_clear", "~{1'b1, error_clear[2:0]}"),
    ("clear_b3_0", ERROR_CTU, 213, "? w_data[3:0]", "? {1'b0, w_data[2:0]}"),
    ("clear_b3_1", ERROR_CTU, 213, "? w_data[3:0]", "? {1'b1, w_data[2:0]}"),
    ("clear_b3_from_b2", ERROR_CTU, 213, "? w_data[3:0]", "? {w_data[2], w_data[2:0]}"),
    ("clear_idle_b3", ERROR_CTU, 213, ": 4'd0", ": 4'd8"),
    ("reset_b3", ERROR_CTU, 222, "error        <= 4'd0;", "error        <= 4'd8;"),
    ("reset_b3_lost", ERROR_CTU, 222, "error        <= 4'd0;", "error[2:0]   <= 3'd0;"),
    ("capture_set_b3_0", ERROR_CTU, 233, "error_set != 4'd0", "{1'b0, error_set[2:0]} != 4'd0"),
    ("capture_error_b3_0", ERROR_CTU, 233, "(error &", "({1'b0, error[2:0]} &"),
    ("capture_clear_b3_0", ERROR_CTU, 233, "~error_clear) ==", "~{1'b0, error_clear[2:0]}) =="),
    ("capture_clear_b3_1", ERROR_CTU, 233, "~error_clear) ==", "~{1'b1, error_clear[2:0]}) =="),
    ("copy_rst_b3", ERROR_CTU, 184, "rst_n ? error : 4'd0", "{error[3], rst_n ? error[2:0] : 3'd0}"),
    ("copy_zero_b3", ERROR_CTU, 184, "4'd0", "4'd8"),
    ("copy_b3_inv", ERROR_CTU, 184, "? error :", "? error ^ 4'd8 :"),
    ("mux_b3_0", ERROR_CTU, 163, "{28'd0, read_error}", "{28'd0, 1'b0, read_error[2:0]}"),
    ("mux_b3_1", ERROR_CTU, 163, "{28'd0, read_error}", "{28'd0, 1'b1, read_error[2:0]}"),
    ("mux_b4_1", ERROR_CTU, 163, "{28'd0, read_error}", "{27'd0, 1'b1, read_error}"),
    ("mux_old", ERROR_CTU, 163, "{28'd0, read_error}", "{29'd0, read_error[2:0]}"),
]

MODELS = [
    "tb/models/ICGx1_ASAP7_75t_R.v",
    "tb/models/fakeram_256x64.v",
    "tb/models/fakeregfile_64x64.v",
]


def output_ports(top_file):
    ports = []
    with open(top_file) as handle:
        for line in handle:
            found = re.match(r"\s*output\s+logic\s*(?:\[(\d+):0\])?\s*(\w+)", line)
            if found:
                ports.append((found.group(2), int(found.group(1) or 0) + 1))
    if not ports:
        sys.exit(f"no output ports found in {top_file}")
    return ports


def monitor_source(ports):
    lines = ["module port_trace (", "  input logic clk,"]
    lines += [f"  input logic [{width - 1}:0] {name}," for name, width in ports]
    lines[-1] = lines[-1].rstrip(",")
    lines += [");", ""]
    total = sum(width for _, width in ports)
    joined = ", ".join(name for name, _ in ports)
    formats = " ".join("%h" for _ in ports)
    lines += [
        f"  logic [{total - 1}:0] now;",
        f"  logic [{total - 1}:0] last;",
        "  int file = 0;",
        "  int edges = 0;",
        "",
        f"  assign now = {{{joined}}};",
        "",
        "  initial begin",
        "    string name;",
        "    if ($value$plusargs(\"port_trace=%s\", name))",
        "      file = $fopen(name, \"w\");",
        "  end",
        "",
        "  // values ahead of both clk edges, since the testbench drives and reads the ports on the falling one",
        "  always @(posedge clk or negedge clk) begin",
        "    if (file != 0 && (edges == 0 || now != last))",
        f"      $fwrite(file, \"%0d {formats}\\n\", edges, {joined});",
        "    last = now;",
        "    edges = edges + 1;",
        "  end",
        "",
        "  final begin",
        "    if (file != 0) begin",
        "      $fwrite(file, \"end %0d\\n\", edges);",
        "      $fclose(file);",
        "    end",
        "  end",
        "",
        "endmodule",
        "",
        "bind kernite_rqt port_trace u_port_trace (.clk(clk), "
        + ", ".join(f".{name}({name})" for name, _ in ports) + ");",
        "",
    ]
    return "\n".join(lines)


def mutate(folder, files, mutant):
    name, path, line_number, old, new = mutant
    # an ECO description names the patched copy, so rtl/NAME also finds build/eco1/src/rtl/NAME
    found = [file for file in files if file == path or file.endswith("/" + path)]
    if len(found) != 1:
        sys.exit(f"mutant {name}: {path} is not a design file")
    target = os.path.join(folder, found[0])
    with open(target) as handle:
        lines = handle.readlines()
    line = lines[line_number - 1]
    if line.count(old) != 1:
        sys.exit(f"mutant {name}: '{old}' is not found once on {path}:{line_number}")
    lines[line_number - 1] = line.replace(old, new)
    with open(target, "w") as handle:
        handle.writelines(lines)


def build(root, description, folder, mutant, monitor, jobs):
    files = description["files"]
    shutil.rmtree(folder, ignore_errors=True)
    for path in files:
        os.makedirs(os.path.dirname(os.path.join(folder, path)), exist_ok=True)
        shutil.copy(os.path.join(root, path), os.path.join(folder, path))
    if mutant:
        mutate(folder, files, mutant)
    with open(os.path.join(folder, "port_trace.sv"), "w") as handle:
        handle.write(monitor)

    defines = [f"+define+{key}={value}" for key, value in (description.get("defines") or {}).items()]
    command = [
        "verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", str(jobs),
        "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-TIMESCALEMOD",
        "--x-initial", "unique", "--x-assign", "unique",
        "--top-module", "kernite_rqt_tb", "--Mdir", os.path.join(folder, "obj"), "-o", "kernite_rqt_tb",
        *defines,
        *[os.path.join(folder, path) for path in files],
        *[os.path.join(root, path) for path in MODELS],
        *[os.path.join(root, path) for path in description["bench"]["files"] if not path.startswith("tb/models/")],
        os.path.join(folder, "port_trace.sv"),
    ]
    with open(os.path.join(folder, "build.log"), "w") as log:
        code = subprocess.call(command, cwd=root, stdout=log, stderr=subprocess.STDOUT)
    if code != 0:
        sys.exit(f"the bench did not build in {folder}, see build.log there")
    return os.path.join(folder, "obj", "kernite_rqt_tb")


def run(root, binary, plusargs, trace):
    log = trace.replace(".trace", ".log")
    command = [binary, "+verilator+seed+1", *plusargs.split(), "+period_ns=1", f"+port_trace={trace}"]
    with open(log, "w") as handle:
        subprocess.call(command, cwd=root, stdout=handle, stderr=subprocess.STDOUT)
    with open(log) as handle:
        text = handle.read()
    passed = "BENCH PASS" in text and "BENCH FAIL" not in text and "%Error" not in text
    failure = next((line for line in text.splitlines() if line.startswith(("FAIL", "%Error"))), "")
    if not os.path.exists(trace):
        sys.exit(f"{binary} {plusargs} wrote no trace")
    with open(trace) as handle:
        lines = handle.read().splitlines()
    if not lines or not lines[-1].startswith("end "):
        sys.exit(f"the trace {trace} is not closed")
    return passed, lines, failure


def first_difference(reference, mutated, ports):
    for expected, seen in zip(reference, mutated):
        if expected == seen:
            continue
        if expected.startswith("end ") or seen.startswith("end "):
            return f"the runs end after {expected.split()[-1]} and {seen.split()[-1]} clk edges"
        edge_expected, *values_expected = expected.split()
        edge_seen, *values_seen = seen.split()
        edges = min(int(edge_expected), int(edge_seen))
        where = f"cycle {(edges + 1) // 2}, {'first' if edges % 2 else 'second'} half"
        if edge_expected != edge_seen:
            return f"{where}, a port moves in one trace only"
        moved = [name for (name, _), a, b in zip(ports, values_expected, values_seen) if a != b]
        return f"{where}, " + ", ".join(moved)
    if len(reference) != len(mutated):
        return "one trace ends early"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", action="append", help="design description, both configurations unless given")
    parser.add_argument("--mutant", nargs=5, action="append", metavar=("NAME", "FILE", "LINE", "OLD", "NEW"),
                        help="another mutant in place of the survivors")
    parser.add_argument("--eco1", action="store_true",
                        help="ECO 1's mutants on both ECO configurations; fails on one that the bench misses and "
                             "that changes a port")
    parser.add_argument("--eco2", action="store_true",
                        help="ECO 2's mutants on its configuration, judged as --eco1 judges")
    parser.add_argument("--only", nargs="+", metavar="NAME", help="these of the ECO's mutants alone")
    parser.add_argument("--bench", help="the testbench in place of the description's (build/eco1/wrap/tb/kernite_rqt_tb.sv)")
    parser.add_argument("--run", action="append", default=[], metavar="PLUSARGS",
                        help="a run beside the description's (+test=ctu_wrap)")
    parser.add_argument("--out", default="build/mutant_trace")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    root = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
    if arguments.mutant:
        mutants = [(m[0], m[1], int(m[2]), m[3], m[4]) for m in arguments.mutant]
    elif arguments.eco1 or arguments.eco2:
        listed = ECO1_MUTANTS if arguments.eco1 else ECO2_MUTANTS
        mutants = [m for m in listed if not arguments.only or m[0] in arguments.only]
        unknown = set(arguments.only or []) - {m[0] for m in listed}
        if unknown:
            sys.exit(f"no ECO mutant named {', '.join(sorted(unknown))}")
    else:
        mutants = SURVIVORS
    eco = arguments.eco1 or arguments.eco2
    if arguments.eco1:
        configurations = arguments.design or ECO1_CONFIGURATIONS
    elif arguments.eco2:
        configurations = arguments.design or ECO2_CONFIGURATIONS
    else:
        configurations = arguments.design or CONFIGURATIONS
    out = os.path.abspath(os.path.join(root, arguments.out))
    ports = output_ports(os.path.join(root, "rtl/kernite_rqt.sv"))
    monitor = monitor_source(ports)
    failed = False
    rows = []

    for configuration in configurations:
        with open(os.path.join(root, configuration)) as handle:
            description = json.load(handle)
        samples = (description.get("defines") or {}).get("KERNITE_SAMPLES_PER_CYCLE", "2")
        if arguments.bench:
            models = [path for path in description["bench"]["files"] if path.startswith("tb/models/")]
            description["bench"]["files"] = models + [arguments.bench]
        plusargs = description["bench"]["plusargs"] + arguments.run
        stem = os.path.basename(configuration).removesuffix(".json")
        variants = [("original", None)] + [(m[0], m) for m in mutants]

        # builds two at a time, runs one a thread
        pairs = max(1, arguments.threads // 2)
        with concurrent.futures.ThreadPoolExecutor(pairs) as pool:
            binaries = dict(zip(
                [name for name, _ in variants],
                pool.map(lambda v: build(root, description, os.path.join(out, stem, v[0]), v[1], monitor,
                                         max(1, arguments.threads // pairs)), variants)))

        jobs = {}
        with concurrent.futures.ThreadPoolExecutor(arguments.threads) as pool:
            for name, _ in variants:
                for plusarg in plusargs:
                    label = plusarg.replace("+", "").replace(" ", ",")
                    trace = os.path.join(out, stem, name, f"{label}.trace")
                    jobs[(name, plusarg)] = pool.submit(run, root, binaries[name], plusarg, trace)
            results = {key: job.result() for key, job in jobs.items()}

        for plusarg in plusargs:
            passed, _, _ = results[("original", plusarg)]
            if not passed:
                print(f"{stem} original {plusarg}: the bench fails without a mutant")
                failed = True

        for name, _ in variants[1:]:
            differences = []
            catches = []
            for plusarg in plusargs:
                _, reference, _ = results[("original", plusarg)]
                passed, mutated, failure = results[(name, plusarg)]
                found = first_difference(reference, mutated, ports)
                cycles = str(int(reference[-1].split()[1]) // 2)
                verdict = found or "identical"
                print(f"{stem:16} {samples}  mutant {name:4} {plusarg:22} {cycles:>8} cycles  "
                      f"{'pass' if passed else 'FAIL'}  {verdict}")
                if found:
                    differences.append(f"{plusarg}: {found}")
                if not passed:
                    catches.append(f"{plusarg}: {failure}")
            rows.append((name, samples, len(plusargs), differences, catches))
            # a mutant that the bench misses must leave every port as it was
            failed |= bool(differences) and (not eco or not catches)

    print()
    print(f"{'mutant':8} {'samples':8} result")
    for name, samples, count, differences, catches in rows:
        if eco and catches:
            print(f"{name:8} {samples:8} caught in {len(catches)} of {count} runs, first {catches[0]}")
        elif differences:
            print(f"{name:8} {samples:8} {len(differences)} of {count} runs differ, first {differences[0]}")
        else:
            print(f"{name:8} {samples:8} identical in all {count} runs")
    if eco:
        caught = sum(1 for row in rows if row[4])
        print(f"{caught} of {len(rows)} caught")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
