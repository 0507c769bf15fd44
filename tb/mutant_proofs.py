# ============================================================================
# mutant_proofs.py    Equivalence proofs of surviving sign-off mutants
# ============================================================================

import argparse
import json
import os
import re
import signal
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--out", default="build/mutant_proofs")
parser.add_argument("--jobs", type=int, default=4)
parser.add_argument("--only", default="")
parser.add_argument("--limit", type=int, default=3600)
arguments = parser.parse_args()

root = Path(__file__).resolve().parent.parent
rtl = root / "rtl"
out = Path(arguments.out).resolve()
out.mkdir(parents=True, exist_ok=True)


def edit(text, old, new):
    if text.count(old) != 1:
        sys.exit(f"mutant_proofs: the edit does not match the RTL once: {old[:60]!r}")
    return text.replace(old, new)


def append(text, code):
    end = text.rindex("endmodule")
    return text[:end] + code + "\n" + text[end:]


# ----------------------------------------------------------------------------
# Mutants, as sign-off's mutant check draws them
# ----------------------------------------------------------------------------

SELECT = (rtl / "select_ctrl.sv").read_text()
RATE = (rtl / "rate_unit.sv").read_text()

# 98: ce_commit set to 1 in every idle cycle without a take
CE_IDLE_END = """            end else begin
              ce_state <= CE_VEC;
            end
          end
        end
        CE_VEC: begin"""
M98 = (CE_IDLE_END, CE_IDLE_END.replace("""            end
          end
        end
        CE_VEC""", """            end
          end else begin
            ce_commit <= 1'b1;
          end
        end
        CE_VEC"""))

# Control: ce_commit set to 1 when a group is taken, which does change the
# operations
C98 = ("            ce_commit <= pf_commit;", "            ce_commit <= 1'b1;")

# 99: pt_conj[1] loaded in every prefetch state
PF_CASE = """        pf_armed <= 1'b0;
      end
      case (pf_state)"""
M99 = (PF_CASE, PF_CASE.replace("      case (pf_state)", "      pt_conj[1] <= rd_conj;\n      case (pf_state)"))

# 105: val_lane_valid loaded during reset as well
VAL_RESET = """      push_count <= '0;
    end else begin
      recip_in_valid <= 1'b0;"""
M105 = (VAL_RESET, VAL_RESET.replace("    end else begin", """      if (ce_state == CE_GAP && ce_gap == 4'd0 && !val_slot_full) begin
        val_lane_valid <= ce_valid;
      end
    end else begin"""))

# 90: na_valid_q cleared by neither reset nor clear
NA_VALID = """    if (rst || clear) begin
      na_valid_q <= 1'b0;
    end else begin
      na_valid_q <= na_we;
    end"""
M90 = (NA_VALID, "    na_valid_q <= na_we;")

# ----------------------------------------------------------------------------
# Helper code, the same in the design and in the mutated copy
# ----------------------------------------------------------------------------

# A read address counts only with its read enable, and ce_commit only
# outside the idle state, where every reader of it is.
HELP98 = """
  (* keep *) logic [6:0] proof_a_rd_addr;
  (* keep *) logic       proof_ce_commit;
  assign proof_a_rd_addr = a_rd_en ? a_rd_addr : 7'd0;
  assign proof_ce_commit = (ce_state != CE_IDLE) ? ce_commit : 1'b0;
"""

# The conjugate flag counts only with a g write enable, and a prefetch stage
# only while it holds a valid entry.
HELP99 = """
  (* keep *) logic [3:1] proof_pt_conj;
  (* keep *) logic       proof_g_wconj;
  assign proof_pt_conj = pt_conj & pt_valid;
  assign proof_g_wconj = (g_we != '0) ? g_wconj : 1'b0;
"""

# val_lane_valid counts once it has been loaded after the last reset. Lane 0
# returns a Schur result only after a Schur operation was sent to it since
# the last reset, which the lane proof below shows.
HELP105 = """
  (* keep *) logic             proof_loaded;
  (* keep *) logic             proof_issued;
  (* keep *) logic [LANES-1:0] proof_val_lane_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      proof_loaded <= 1'b0;
      proof_issued <= 1'b0;
    end else begin
      if (ce_state == CE_GAP && ce_gap == 4'd0 && !val_slot_full) begin
        proof_loaded <= 1'b1;
      end
      if (op_valid[0] && op_mode == MODE_SCHUR) begin
        proof_issued <= 1'b1;
      end
    end
  end

  assign proof_val_lane_valid = proof_loaded ? val_lane_valid : '0;

  always_comb begin
    if (!rst && res_valid && res_mode == MODE_SCHUR) begin
      assume (proof_issued);
    end
    assert (!proof_issued || proof_loaded);
    assert (!(ce_state == CE_SCALE || ce_state == CE_SCHUR) || proof_loaded);
    for (int i = 1; i <= 3; i++) begin
      assert (!(dl_valid[i] && dl_mode[i] == MODE_SCHUR) || proof_loaded);
    end
    assert (!(op_valid != '0 && op_mode == MODE_SCHUR) || proof_loaded);
  end
"""

# Every register of a lane that carries a Schur result, from the operation
# port to the result register, holds one only after a Schur operation was
# taken since the last reset.
HELP_LANE = """
  (* keep *) logic proof_issued;
  (* keep *) logic proof_seen_reset = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      proof_seen_reset <= 1'b1;
      proof_issued <= 1'b0;
    end else if (op_valid && op_mode == MODE_SCHUR) begin
      proof_issued <= 1'b1;
    end
  end

  always_comb begin
    if (proof_seen_reset) begin
      if (!rst) begin
        assert (!(res_valid && res_mode == MODE_SCHUR) || proof_issued);
      end
      assert (!(s1_valid && s1_mode == MODE_SCHUR) || proof_issued);
      assert (!(s2_valid && s2_mode == MODE_SCHUR) || proof_issued);
      assert (!(s3_valid && s3_mode == MODE_SCHUR) || proof_issued);
      assert (!(s4_valid && s4_mode == MODE_SCHUR) || proof_issued);
      assert (!(s5_valid && s5_mode == MODE_SCHUR) || proof_issued);
      assert (!(acc_last && acc_mode == MODE_SCHUR) || proof_issued);
      assert (!(s8_valid && s8_mode == MODE_SCHUR) || proof_issued);
    end
  end
"""

# The core reset lasts at least 16 cycles (the specification's minimum at
# the pin, which the synchroniser keeps), the commit unit clears na_we at a
# reset edge, and it is idle when a decision starts. Registers of the level
# pipeline may differ inside a reset, and must agree from its 10th cycle.
HELP90 = """
  (* keep *) logic [4:0] proof_rst_count;
  (* keep *) logic       proof_settled;

  always_ff @(posedge clk) begin
    if (!rst) begin
      proof_rst_count <= '0;
    end else if (proof_rst_count != 5'd31) begin
      proof_rst_count <= proof_rst_count + 5'd1;
    end
  end

  assign proof_settled = !rst || proof_rst_count >= 5'd10;

  always_comb begin
    if (proof_rst_count != 5'd0 && proof_rst_count < 5'd16) begin
      assume (rst);
    end
    if (proof_rst_count != 5'd0) begin
      assume (!na_we);
    end
    CLEAR_RULE
  end
"""
CLEAR_RULE = "assume (!(clear && na_we));"
WINDOW90 = ["na_valid_q", "lv_idx[1]", "lv_idx[2]", "lv_idx[3]", "lv_idx[4]", "lv_idx[5]",
            "lv_amount[1]", "lv_amount[2]", "lv_amount[3]", "lv_amount[4]", "level_q",
            "u_qw_shift.value", "u_qw_shift.overflow", "u_qw_shift.round_up"]

# Products are cut out of both copies and come back as free values that
# agree whenever their operands agree. Products of equal operands are equal,
# so this loses nothing for the proof, and it spares the solver comparing
# multipliers bit by bit.
MULT_CUT = [
    ("  output logic [PW-1:0] p\n", "  output logic [PW-1:0] p,\n  input  logic [PW-1:0] product\n"),
    ("    p <= PW'({{BW{1'b0}}, a} * {{AW{1'b0}}, b});", "    p <= product;"),
    ("  always_ff @(posedge clk) begin", """  (* keep *) logic [AW-1:0] operand_a;
  (* keep *) logic [BW-1:0] operand_b;
  assign operand_a = a;
  assign operand_b = b;

  always_ff @(posedge clk) begin"""),
]
RATE_CUT = [
    ("""  always_ff @(posedge clk) begin
    if (lv_na[2]) begin""", """  (* keep *) logic [31:0] proof_cut1_in;
  (* keep *) logic [31:0] proof_cut1_out;
  assign proof_cut1_in = {v_re, v_im};

  always_ff @(posedge clk) begin
    if (lv_na[2]) begin"""),
    ("w_operand <= 32'(v_re * v_re) + 32'(v_im * v_im);", "w_operand <= proof_cut1_out;"),
    ("  logic [44:0] w1_scaled;\n", """  logic [44:0] w1_scaled;
  (* keep *) logic [44:0] proof_cut2_in;
  (* keep *) logic [44:0] proof_cut2_out;
"""),
    ("w1_scaled <= {40'd0, walk_m} * {5'd0, walk_level[0]};", "w1_scaled <= proof_cut2_out;"),
    ("  // m * Lg(mu) - sum of Lg(N)\n", """  (* keep *) logic [40:0] proof_cut3_in;
  (* keep *) logic [19:0] proof_cut3_out;
  assign proof_cut2_in = {walk_m, walk_level[0]};
  assign proof_cut3_in = {tail_mstar[3], mu_lg, tail_lgsum[3]};

  // m * Lg(mu) - sum of Lg(N)
"""),
    ("sum_q <= 20'({16'd0, tail_mstar[3]} * {5'd0, mu_lg} - {1'b0, tail_lgsum[3]});", "sum_q <= proof_cut3_out;"),
]
CUT_PAIRS = ([(f"{unit}.operand_a", f"{unit}.operand_b", f"{unit}.product")
              for unit in ("u_q_mult", "u_qw_mult", "u_mu_mult")]
             + [(f"proof_cut{n}_in", f"proof_cut{n}_in", f"proof_cut{n}_out") for n in (1, 2, 3)])

# ----------------------------------------------------------------------------
# Jobs
# ----------------------------------------------------------------------------

SLANG = "plugin -i slang\nread_slang --compat vcs -G LANES=3 -G V_BANKS=1"


def sby_file(mode, depth, script, files):
    depth_line = f"depth {depth}\n" if depth else ""
    return (f"[options]\nmode {mode}\n{depth_line}\n[engines]\nsmtbmc yices\n\n"
            f"[script]\n{script}\n\n[files]\n" + "\n".join(files) + "\n")


def select_job(name, mutation, helpers, blacklist, mode, depth):
    folder = out / name
    folder.mkdir(exist_ok=True)
    design = append(SELECT, helpers)
    mutant = append(edit(SELECT, *mutation), helpers).replace("module select_ctrl #(", "module select_ctrl_m #(", 1)
    (folder / "design.sv").write_text(design)
    (folder / "mutant.sv").write_text(mutant)
    (folder / "blacklist.txt").write_text("\n".join(blacklist) + "\n")
    script = f"""{SLANG} --top select_ctrl design.sv
rename select_ctrl gold
read_slang --compat vcs -G LANES=3 -G V_BANKS=1 --top select_ctrl_m mutant.sv
rename select_ctrl_m gate
setattr -mod -unset top
proc
chformal -lower
memory_map
opt_clean
equiv_make -make_assert -blacklist blacklist.txt gold gate miter
hierarchy -top miter
flatten
opt_clean
zinit -all"""
    (folder / "proof.sby").write_text(sby_file(mode, depth, script, ["design.sv", "mutant.sv", "blacklist.txt"]))
    return folder


def lane_job(name, helpers, mode, depth):
    folder = out / name
    folder.mkdir(exist_ok=True)
    (folder / "lane.sv").write_text(append((rtl / "cmac_lane.sv").read_text(), helpers))
    script = """plugin -i slang
read_slang --compat vcs -G V_BANKS=1 --top cmac_lane lane.sv
proc
chformal -lower
memory_map
opt_clean"""
    (folder / "proof.sby").write_text(sby_file(mode, depth, script, ["lane.sv"]))
    return folder


def rate_job(name, clear_rule, mode, depth):
    folder = out / name
    folder.mkdir(exist_ok=True)
    helpers = HELP90.replace("CLEAR_RULE", clear_rule)
    design = RATE
    for old, new in RATE_CUT:
        design = edit(design, old, new)
    mutant = edit(design, *M90).replace("module rate_unit (", "module rate_unit_m (", 1)
    (folder / "design.sv").write_text(append(design, helpers))
    (folder / "mutant.sv").write_text(append(mutant, helpers))
    multiplier = (rtl / "rate_mult.sv").read_text()
    for old, new in MULT_CUT:
        multiplier = edit(multiplier, old, new)
    (folder / "rate_mult_cut.sv").write_text(multiplier)
    parts = "rate_mult_cut.sv " + " ".join(str(rtl / f) for f in ("rate_shift.sv", "log2_unit.sv"))
    for source, top, side in (("design.sv", "rate_unit", "gold"), ("mutant.sv", "rate_unit_m", "gate")):
        subprocess.run(["yosys", "-q", "-p",
                        f"plugin -i slang; read_slang --compat vcs --top {top} {source} {parts}; "
                        f"hierarchy -top {top}; proc; chformal -lower; flatten; setundef -undriven -anyseq; "
                        f"memory_map; opt_clean; "
                        f"rename {top} {side}; hierarchy -top {side}; write_rtlil {side}.il; write_json {side}.json"],
                       cwd=folder, check=True)

    # Ports and registers are paired by name, everything else stays apart
    module = json.loads((folder / "gold.json").read_text())["modules"]["gold"]
    ports = set(module["ports"])
    outputs = set()
    for cell in module["cells"].values():
        if "Q" in cell["connections"] and "dff" in cell["type"].lower():
            outputs.update(bit for bit in cell["connections"]["Q"] if isinstance(bit, int))
    registers = {net for net, value in module["netnames"].items()
                 if net not in ports and value["bits"] and all(bit in outputs for bit in value["bits"])}
    (folder / "blacklist.txt").write_text(
        "\n".join(net for net in module["netnames"] if net not in ports and net not in registers) + "\n")
    subprocess.run(["yosys", "-q", "-p",
                    "read_rtlil gold.il; read_rtlil gate.il; "
                    "equiv_make -make_assert -blacklist blacklist.txt gold gate miter; "
                    "hierarchy -top miter; opt_clean; write_rtlil paired.il"], cwd=folder, check=True)

    # Registers of the level pipeline are compared only once the reset has settled
    text = (folder / "paired.il").read_text()
    compared = {}
    for match in re.finditer(r"  cell \$eqx \S+\n(.*?)\n  end\n", text, re.S):
        first = re.search(r"connect \\A \\(\S+)_gold\n", match.group(1) + "\n")
        result = re.search(r"connect \\Y (\S+)", match.group(1))
        if first and result:
            compared[result.group(1)] = first.group(1)
    settled = set()

    def condition(match):
        body = match.group(0)
        signal = compared.get(re.search(r"connect \\A (\S+)", body).group(1))
        if signal in WINDOW90:
            settled.add(signal)
            return body.replace("connect \\EN 1'1", "connect \\EN \\proof_settled_gold")
        return body

    text = re.sub(r"  cell \$assert \S+\n(?:.*\n)*?  end\n", condition, text)
    if settled != set(WINDOW90):
        sys.exit(f"mutant_proofs: pipeline registers not found in the rate unit: {sorted(set(WINDOW90) - settled)}")

    # Cut products agree whenever their operands agree
    widths = {name: int(width or 1) for width, name in re.findall(r"  wire (?:width (\d+) )?(?:\w+ \d+ )*\\(\S+)\n", text)}
    cells = []
    for number, (first, second, product) in enumerate(CUT_PAIRS):
        equal = []
        for part in (first, second, product):
            gold, gate = f"{part}_gold", f"{part}_gate"
            if gold not in widths or gate not in widths:
                sys.exit(f"mutant_proofs: cut signal {part} not found in the rate unit")
            wire = f"\\proof_equal_{number}_{len(equal)}"
            cells.append(f"  wire {wire}\n  cell $eq $proof_equal_{number}_{len(equal)}\n"
                         f"    parameter \\A_SIGNED 0\n    parameter \\B_SIGNED 0\n"
                         f"    parameter \\A_WIDTH {widths[gold]}\n    parameter \\B_WIDTH {widths[gate]}\n"
                         f"    parameter \\Y_WIDTH 1\n    connect \\A \\{gold}\n    connect \\B \\{gate}\n"
                         f"    connect \\Y {wire}\n  end\n")
            equal.append(wire)
        operands = f"\\proof_operands_{number}"
        cells.append(f"  wire {operands}\n  cell $and $proof_operands_{number}\n"
                     f"    parameter \\A_SIGNED 0\n    parameter \\B_SIGNED 0\n    parameter \\A_WIDTH 1\n"
                     f"    parameter \\B_WIDTH 1\n    parameter \\Y_WIDTH 1\n    connect \\A {equal[0]}\n"
                     f"    connect \\B {equal[1]}\n    connect \\Y {operands}\n  end\n")
        cells.append(f"  cell $assume $proof_congruent_{number}\n    connect \\A {equal[2]}\n"
                     f"    connect \\EN {operands}\n  end\n")
    start = text.index("\nmodule \\miter")
    end = text.index("\nend\n", start)
    text = text[:end] + "\n" + "".join(cells) + text[end:]
    (folder / "conditioned.il").write_text(text)
    subprocess.run(["yosys", "-q", "-p", "read_rtlil conditioned.il; hierarchy -top miter; zinit -all; "
                    "write_rtlil miter.il"], cwd=folder, check=True)
    (folder / "proof.sby").write_text(sby_file(mode, depth, "read_rtlil miter.il", ["miter.il"]))
    return folder


# Name, job, and what the job must give: PASS for a proof, FAIL for a control
# that puts a real difference in
JOBS = [
    ("m98", lambda: select_job("m98", M98, HELP98, ["a_rd_addr", "ce_commit"], "prove", 8), "PASS"),
    ("m99", lambda: select_job("m99", M99, HELP99, ["pt_conj", "g_wconj"], "prove", 8), "PASS"),
    ("m105", lambda: select_job("m105", M105, HELP105, ["val_lane_valid"], "prove", 8), "PASS"),
    ("lane", lambda: lane_job("lane", HELP_LANE, "prove", 4), "PASS"),
    ("m90", lambda: rate_job("m90", CLEAR_RULE, "prove", 12), "PASS"),
    ("control98", lambda: select_job("control98", C98, HELP98, ["a_rd_addr", "ce_commit"], "bmc", 12), "FAIL"),
    ("control99", lambda: select_job("control99", M99, HELP99, ["pt_conj"], "bmc", 14), "FAIL"),
    ("control105", lambda: select_job("control105", M105, HELP105, ["proof_none"], "bmc", 12), "FAIL"),
    ("controllane", lambda: lane_job("controllane", HELP_LANE.replace(
        "end else if (op_valid && op_mode == MODE_SCHUR)", "end else if (op_valid && op_mode == MODE_VEC)"),
        "bmc", 14), "FAIL"),
    ("control90", lambda: rate_job("control90", "", "bmc", 6), "FAIL"),
]


def run(job):
    name, build, expected = job
    folder = build()
    # A proof without an answer in time ends with its solvers, and counts as
    # no proof.
    process = subprocess.Popen(["sby", "-f", "proof.sby"], cwd=folder, stdout=subprocess.PIPE,
                               stderr=subprocess.STDOUT, text=True, start_new_session=True)
    try:
        output, _ = process.communicate(timeout=arguments.limit)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGTERM)
        process.communicate()
        return name, expected, "TIMEOUT", f"no answer in {arguments.limit} s"
    (folder / "proof.log").write_text(output)
    done = re.findall(r"DONE \((\w+)", output)
    verdict = done[-1] if done else "ERROR"
    failed = re.search(r"failed assertion (\S+) at\s+(.*)", output)
    where = ""
    if failed:
        where = failed.group(2).strip()
        pair = compared_pair(folder, failed.group(1))
        if pair:
            where = f"{pair} differs at {where}"
    return name, expected, verdict, where


# The pair of signals that a failed assertion of equiv_make compares
def compared_pair(folder, assertion):
    model = folder / "proof" / "model" / "design.il"
    if not model.exists():
        return ""
    text = model.read_text()
    name = assertion.replace("miter.", "", 1)
    cell = re.search(r"cell \$assert \\" + re.escape(name) + r"\n(.*?)\n  end", text, re.S)
    if not cell:
        return ""
    source = re.search(r"connect \\A (\S+)", cell.group(1)).group(1)
    for match in re.finditer(r"  cell \$eqx \S+\n(.*?)\n  end", text, re.S):
        if re.search(r"connect \\Y " + re.escape(source) + r"\n", match.group(1) + "\n"):
            first = re.search(r"connect \\A \\(\S+)_gold", match.group(1))
            return first.group(1) if first else ""
    return ""


chosen = [job for job in JOBS if not arguments.only or job[0] in arguments.only.split(",")]
with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
    results = list(pool.map(run, chosen))

bad = 0
for name, expected, verdict, where in results:
    ok = verdict == expected
    bad += not ok
    print(f"{name:<12} expected {expected:<5} got {verdict:<8} {'ok' if ok else 'WRONG'}  {where}")
print("MUTANT PROOFS PASS" if bad == 0 else f"MUTANT PROOFS FAIL ({bad} wrong)")
sys.exit(1 if bad else 0)
