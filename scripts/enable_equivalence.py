#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BASE = "1223408"

# MODULES
# Each entry names the changed file and the registers that the invariants
# read. An invariant is a Verilog expression over reference_NAME and
# candidate_NAME. Assumptions hold on the inputs, each with its reason.
MODULES = {
    "bhs_detector": {
        "file": "rtl/bhs_detector.v",
        # The second dwell copy that came after the enables changes which
        # dwell a late last segment belongs to, so the proof takes the
        # detector as it stood before that change.
        "candidate": "cee0685",
        "probes": {
            "magnitude_valid": 1, "magnitude": 17, "magnitude_lag": 4,
            "magnitude_negative_i": 1, "magnitude_q": 16,
            "detected": 1, "shifted_valid": 1, "correction_valid": 1,
            "signed_q": 17, "correction": 32,
        },
        "invariants": [
            "reference_magnitude_valid == candidate_magnitude_valid",
            "!reference_magnitude_valid || {reference_magnitude, reference_magnitude_lag, reference_magnitude_negative_i, reference_magnitude_q} == {candidate_magnitude, candidate_magnitude_lag, candidate_magnitude_negative_i, candidate_magnitude_q}",
            "!reference_shifted_valid || reference_signed_q == candidate_signed_q",
            "!reference_correction_valid || reference_correction == candidate_correction",
        ],
        "bad": ("end else if (shifted_valid) begin\n      correction <=",
                "end else if (correction_valid) begin\n      correction <="),
        "bad_note": "correction loaded one cycle late, on correction_valid",
    },
    "bhs_prediction": {
        "file": "rtl/bhs_prediction.v",
        "probes": {
            "product_valid": 1, "low_valid": 1,
            "product_sum": 32, "product_carry": 32,
            "frequency_low": 17, "frequency_sum_high": 16, "frequency_carry_high": 16,
            "phase_low": 17, "phase_sum_high": 16, "phase_carry_high": 16,
        },
        "invariants": [
            "!reference_product_valid || {reference_product_sum, reference_product_carry} == {candidate_product_sum, candidate_product_carry}",
            "!reference_low_valid || {reference_frequency_low, reference_frequency_sum_high, reference_frequency_carry_high, reference_phase_low, reference_phase_sum_high, reference_phase_carry_high} == {candidate_frequency_low, candidate_frequency_sum_high, candidate_frequency_carry_high, candidate_phase_low, candidate_phase_sum_high, candidate_phase_carry_high}",
        ],
        "bad": ("end else if (product_valid) begin\n      frequency_low",
                "end else if (low_valid) begin\n      frequency_low"),
        "bad_note": "low stage loaded one cycle late, on low_valid",
    },
    "bhs_channel_commands": {
        "file": "rtl/bhs_channel_commands.v",
        "probes": {},
        "invariants": [],
        "assumptions": [
            # bhs_prediction gives init_grant only with init_request, which
            # the lemma below proves on that module.
            "!init_grant || init_request",
        ],
        # The message queue has no reset, so both copies start it from one
        # power-up state, taken as zero.
        "zero_power_up": True,
        "bad": ("assign flags_change = start_now || init_request || fresh_set || fresh_return;",
                "assign flags_change = start_now || init_request || fresh_set;"),
        "bad_note": "flag enable without the fresh return of a cut dwell",
    },
    "bhs_sequencer": {
        "file": "rtl/bhs_sequencer.v",
        "extra": ["rtl/bhs_sram_1p_256x32.v"],
        "macro": "tests/cases/formal_sram_1p_256x32.v",
        "shared": ["u_table.u_macro.read_word", "u_table.u_macro.power_up"],
        "probes": {
            "u_table.u_macro.A_MEN": 1, "u_table.u_macro.A_WEN": 1,
            "u_table.u_macro.A_REN": 1, "u_table.u_macro.A_ADDR": 8,
            "u_table.u_macro.A_DIN": 32, "table_data": 32,
        },
        "invariants": [
            # Both copies must drive the shared macro alike.
            "reference_u_table_u_macro_A_MEN == candidate_u_table_u_macro_A_MEN",
            "reference_u_table_u_macro_A_WEN == candidate_u_table_u_macro_A_WEN",
            "reference_u_table_u_macro_A_REN == candidate_u_table_u_macro_A_REN",
            "!reference_u_table_u_macro_A_MEN || reference_u_table_u_macro_A_ADDR == candidate_u_table_u_macro_A_ADDR",
            "!reference_u_table_u_macro_A_WEN || reference_u_table_u_macro_A_DIN == candidate_u_table_u_macro_A_DIN",
            "reference_table_data == candidate_table_data",
        ],
        "bad": ("assign table_load = issued || capture_reg || !table_loaded;",
                "assign table_load = issued || !table_loaded;"),
        "bad_note": "capture enable without the AHB-Lite read",
    },
}

def run(command, **options):
    return subprocess.run(command, check=True, text=True, capture_output=True, **options)


def ports(path, top, extra):
    files = " ".join([path] + extra)
    script = f"read_verilog -sv {files}; hierarchy -top {top}; proc; write_json -noscopeinfo -"
    data = json.loads(run(["yosys", "-q", "-p", script]).stdout)
    found = data["modules"][top]["ports"]
    return [(name, port["direction"], len(port["bits"])) for name, port in found.items()]


def probe_name(path):
    return path.replace(".", "_")


def wrapper(module, config, port_list, outputs_only):
    lines = [f"module miter (", "  input clk"]
    for name, direction, width in port_list:
        if direction == "input" and name != "clk":
            lines[-1] += ","
            lines.append(f"  input [{width - 1}:0] in_{name}")
    lines.append(");")
    lines.append("")
    lines.append("  reg initial_cycle = 1'b1;")
    lines.append("")
    lines.append("  always @(posedge clk) begin")
    lines.append("    initial_cycle <= 1'b0;")
    lines.append("  end")
    lines.append("")
    for name, direction, width in port_list:
        if direction == "output":
            lines.append(f"  wire [{width - 1}:0] reference_out_{name};")
            lines.append(f"  wire [{width - 1}:0] candidate_out_{name};")
    for path, width in config["probes"].items():
        for side in ("reference", "candidate"):
            lines.append(f"  (* keep *) wire [{width - 1}:0] {side}_{probe_name(path)};")
    lines.append("")
    for side, name in (("reference", f"{module}_reference"), ("candidate", module)):
        connections = []
        for port, direction, _ in port_list:
            source = "clk" if port == "clk" else (f"in_{port}" if direction == "input" else f"{side}_out_{port}")
            connections.append(f"    .{port}({source})")
        lines.append(f"  {name} {side} (")
        lines.append(",\n".join(connections))
        lines.append("  );")
        lines.append("")
    lines.append("  always @(*) begin")
    lines.append("    if (initial_cycle) begin")
    lines.append("      assume (!in_rst_n);")
    lines.append("    end")
    for assumption in config.get("assumptions", []):
        inputs = {name for name, direction, _ in port_list if direction == "input"}
        expression = re.sub(r"\b([a-z_]+)\b", lambda m: f"in_{m.group(1)}" if m.group(1) in inputs else f"reference_out_{m.group(1)}", assumption)
        lines.append(f"    assume ({expression});")
    for name, direction, _ in port_list:
        if direction == "output":
            lines.append(f"    assert (reference_out_{name} == candidate_out_{name});")
    for invariant in [] if outputs_only else config["invariants"]:
        lines.append(f"    assert ({invariant});")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def prepare(module, config, folder, bad, outputs_only):
    os.makedirs(folder, exist_ok=True)
    reference = run(["git", "-C", ROOT, "show", f"{BASE}:{config['file']}"]).stdout
    reference = re.sub(rf"\bmodule {module}\b", f"module {module}_reference", reference)
    with open(os.path.join(folder, "reference.v"), "w") as handle:
        handle.write(reference)
    if "candidate" in config:
        candidate = run(["git", "-C", ROOT, "show", f"{config['candidate']}:{config['file']}"]).stdout
    else:
        with open(os.path.join(ROOT, config["file"])) as handle:
            candidate = handle.read()
    if bad:
        old, new = config["bad"]
        if old not in candidate:
            sys.exit(f"{module}: the bad enable's text is not in {config['file']}")
        candidate = candidate.replace(old, new)
    with open(os.path.join(folder, "candidate.v"), "w") as handle:
        handle.write(candidate)

    extra = [os.path.join(ROOT, path) for path in config.get("extra", [])]
    if "macro" in config:
        extra.append(os.path.join(ROOT, config["macro"]))
    port_list = ports(os.path.join(folder, "candidate.v"), module, extra)
    with open(os.path.join(folder, "miter.sv"), "w") as handle:
        handle.write(wrapper(module, config, port_list, outputs_only))

    # The copies' own assertions are removed, so that only the miter's stand.
    script = ["read_verilog -sv reference.v candidate.v " + " ".join(os.path.basename(p) for p in extra),
              "chformal -remove",
              "read_verilog -formal miter.sv",
              "hierarchy -top miter",
              "proc",
              "flatten"]
    for path in config.get("shared", []):
        script.append(f"connect -set candidate.{path} reference.{path}")
    for path in config["probes"]:
        for side in ("reference", "candidate"):
            script.append(f"connect -set {side}_{probe_name(path)} {side}.{path}")
    if config.get("zero_power_up"):
        script += ["memory_map", "zinit -all"]
    script.append("setundef -undriven -anyseq")
    script.append("prep -top miter")
    files = ["reference.v", "candidate.v", "miter.sv"] + [p for p in extra]
    sby = ["[options]", "mode prove", "", "[engines]", "abc pdr", "", "[script]"]
    sby += script
    sby += ["", "[files]"] + [os.path.join(folder, name) if not os.path.isabs(name) else name for name in files]
    with open(os.path.join(folder, "proof.sby"), "w") as handle:
        handle.write("\n".join(sby) + "\n")


def prove(folder, timeout):
    try:
        result = subprocess.run(["sby", "-f", "proof.sby"], cwd=folder, text=True,
                                capture_output=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        return "UNDECIDED"
    with open(os.path.join(folder, "sby.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    if "DONE (PASS" in result.stdout:
        return "PASS"
    if "DONE (FAIL" in result.stdout:
        return "FAIL"
    return "ERROR"


def prove_lemma(folder, timeout):
    # bhs_prediction grants an initialization only while it is requested.
    os.makedirs(folder, exist_ok=True)
    source = os.path.join(ROOT, "rtl/bhs_prediction.v")
    port_list = ports(source, "bhs_prediction", [])
    lines = ["module lemma (", "  input clk"]
    for name, direction, width in port_list:
        if direction == "input" and name != "clk":
            lines[-1] += ","
            lines.append(f"  input [{width - 1}:0] in_{name}")
    lines += [");", ""]
    for name, direction, width in port_list:
        if direction == "output":
            lines.append(f"  wire [{width - 1}:0] out_{name};")
    connections = []
    for name, direction, _ in port_list:
        source_name = "clk" if name == "clk" else (f"in_{name}" if direction == "input" else f"out_{name}")
        connections.append(f"    .{name}({source_name})")
    lines += ["", "  bhs_prediction prediction (", ",\n".join(connections), "  );", "",
              "  always @(*) begin",
              "    assert (!out_init_grant || in_init_request);",
              "  end", "", "endmodule"]
    with open(os.path.join(folder, "lemma.sv"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    sby = ["[options]", "mode prove", "", "[engines]", "abc pdr", "", "[script]",
           "read_verilog -sv bhs_prediction.v", "chformal -remove", "read_verilog -formal lemma.sv",
           "prep -top lemma", "", "[files]", source, os.path.join(folder, "lemma.sv")]
    with open(os.path.join(folder, "proof.sby"), "w") as handle:
        handle.write("\n".join(sby) + "\n")
    return prove(folder, timeout)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("modules", nargs="*", default=list(MODULES) + ["lemma"])
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "enable_equivalence"))
    parser.add_argument("--bad", action="store_true")
    parser.add_argument("--outputs-only", action="store_true")
    parser.add_argument("--timeout", type=int, default=1200)
    arguments = parser.parse_args()
    arguments.out = os.path.abspath(arguments.out)

    failed = False
    for module in arguments.modules:
        suffix = ("_bad" if arguments.bad else "") + ("_outputs" if arguments.outputs_only else "")
        folder = os.path.join(arguments.out, module + suffix)
        if module == "lemma":
            if arguments.bad:
                continue
            verdict = prove_lemma(folder, arguments.timeout)
        else:
            prepare(module, MODULES[module], folder, arguments.bad, arguments.outputs_only)
            verdict = prove(folder, arguments.timeout)
        expected = "FAIL" if arguments.bad else "PASS"
        note = f" ({MODULES[module]['bad_note']})" if arguments.bad and module in MODULES else ""
        print(f"{module}: {verdict}{note}")
        failed = failed or verdict != expected
    print("enable equivalence: " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
