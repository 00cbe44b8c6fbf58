"""Trials on the key of the build record's operator lines.

The release's build record has one line for each operator the synthesis built from
arithmetic: two key fields, the cover that stood, the price of time, two further
figures, then the arrival times of the inputs, the required times of the outputs and
the input loads (see the run record of the key trials). A later synthesis built after
the record follows an operator only where it computes the same key.

Each trial is a copy of the released or the patched sources with one named change (or
of the constraints, or a record, for the trials that say so). The trial's synthesis
runs the release's script after the release's record and writes its own record; this
script then counts the operator lines whose key pair is the release's, and for each
line that moved tells which of the two key fields moved and the price class of the new
line (the largest price of the record divided by the line's, rounded). It also counts
the lines whose second key is one of the release's, to set beside the synthesis' own
count of the operators that followed the record.

  key_trials.py variants RELEASE_RTL PATCHED_RTL CONSTRAINTS OUT
  key_trials.py rekey RELEASE_RECORD PATCHED_RECORD OUT
  key_trials.py table RELEASE_RECORD TRIAL_DIR.. > table.txt

Every record line must parse; a trial folder must hold record.txt and followed.txt (the
synthesis' own count, "N M"), or the table step stops.
"""

import pathlib
import shutil
import struct
import sys

# TRIALS
#
# name: (base, what the trial changes, edits, synthesis option)
# base is "release" or "patched"; an edit is (file, old text, new text), applied once
# and checked; "file" is a source file, or "constraints/NAME" for the constraints copy.
# A file edit whose old text is None replaces the file by the other base's copy.

WHOLE = None

TRIALS = {
    "release": ("release", "the released sources", [], ""),
    "release_names_by_content": ("release", "the released sources, made-up names by content", [], "names_by_content"),
    "patched": ("patched", "revision 1's patch", [], ""),
    "patched_names_by_content": ("patched", "revision 1's patch, made-up names by content", [], "names_by_content"),
    "ring_only": ("release", "the ring node's part alone (ID value)",
                  [("sfb_ring_node.sv", WHOLE, "patched")], ""),
    "ring_register": ("release", "one more ring-clock register, read back with CLK_SEL", [
        ("sfb_ring_node.sv", "  // Read data is taken only under",
         "  logic spare_q;\n  always_ff @(posedge clk) spare_q <= state_q == EXECUTE;\n\n"
         "  // Read data is taken only under"),
        ("sfb_ring_node.sv", "rdata_q <= {31'd0, clk_sel_q};", "rdata_q <= {30'd0, spare_q, clk_sel_q};")], ""),
    "regfile_only": ("patched", "the register file's part alone (STATUS[4] tied low, the release WOLA)", [
        ("sfb_wola.sv", WHOLE, "release"),
        ("sfb_ring_node.sv", WHOLE, "release"),
        ("sfb.sv", "    .tx_inhibit (tx_inhibit),\n    .tx_blank   (tx_blank),\n", ""),
        ("sfb.sv", "  logic       tx_blank;\n", "  logic       tx_blank;\n  assign tx_blank = 1'b0;\n")], ""),
    "wola_only": ("patched", "the WOLA's part alone (its inhibit from the FILL_EN register)", [
        ("sfb_regfile.sv", WHOLE, "release"),
        ("sfb_ring_node.sv", WHOLE, "release"),
        ("sfb.sv", ".status       ({tx_blank, status}),\n    .tx_inhibit   (tx_inhibit),", ".status       (status),"),
        ("sfb.sv", "  logic       tx_inhibit;\n", "  logic       tx_inhibit;\n  assign tx_inhibit = fill_en;\n")], ""),
    "no_if_i_gate": ("patched", "the patch without the blanking gate of IF I",
                     [("sfb_wola.sv", "if_i <= blank_frame ? '0 : sample_i;", "if_i <= sample_i;")], ""),
    "no_if_q_gate": ("patched", "the patch without the blanking gate of IF Q",
                     [("sfb_wola.sv", "if_q <= blank_frame ? '0 : sample_q;", "if_q <= sample_q;")], ""),
    "no_gates": ("patched", "the patch without both blanking gates", [
        ("sfb_wola.sv", "if_i <= blank_frame ? '0 : sample_i;", "if_i <= sample_i;"),
        ("sfb_wola.sv", "if_q <= blank_frame ? '0 : sample_q;", "if_q <= sample_q;")], ""),
    "regfile_hit": ("release", "one more decode register in the register file, in its mapped term", [
        ("sfb_regfile.sv", "  logic        hit_loop_q;\n", "  logic        hit_loop_q;\n  logic        hit_tx_q;\n"),
        ("sfb_regfile.sv", "      hit_loop_q     <= access_addr_q == ADDR_LOOP;\n",
         "      hit_loop_q     <= access_addr_q == ADDR_LOOP;\n      hit_tx_q       <= access_addr_q == 8'h04;\n"),
        ("sfb_regfile.sv", "hit_status_q || hit_loop_q || hit_count_q", "hit_status_q || hit_loop_q || hit_tx_q || hit_count_q")],
        ""),
    "regfile_hit_renamed": ("release", "as regfile_hit, the register named zz_hit_tx_q", [
        ("sfb_regfile.sv", "  logic        hit_loop_q;\n", "  logic        hit_loop_q;\n  logic        zz_hit_tx_q;\n"),
        ("sfb_regfile.sv", "      hit_loop_q     <= access_addr_q == ADDR_LOOP;\n",
         "      hit_loop_q     <= access_addr_q == ADDR_LOOP;\n      zz_hit_tx_q    <= access_addr_q == 8'h04;\n"),
        ("sfb_regfile.sv", "hit_status_q || hit_loop_q || hit_count_q", "hit_status_q || hit_loop_q || zz_hit_tx_q || hit_count_q")],
        ""),
    "regfile_constant": ("release", "one constant of the register file: ADDR_LOOP 0x03 made 0x05",
                         [("sfb_regfile.sv", "ADDR_LOOP   = 8'h03;", "ADDR_LOOP   = 8'h05;")], ""),
    "core_uncertainty": ("release", "constraints only: core setup uncertainty 0.271 made 0.371 ns",
                         [("constraints/sfb_mode_a.sdc", "core_setup_uncertainty 0.271", "core_setup_uncertainty 0.371")],
                         ""),
    "rename_products": ("release", "the multiplier's half product registers renamed (all 24 multipliers)",
                        [("sfb_wola_multiplier.sv", "upper_product", "upper_prod"),
                         ("sfb_wola_multiplier.sv", "lower_product", "lower_prod")], ""),
    "rename_coef": ("release", "the coefficient register that feeds the multipliers renamed", [
        ("sfb_wola_rotate.sv", "output logic [32*OVERLAP-1:0]      coef", "output logic [32*OVERLAP-1:0]      coef_out"),
        ("sfb_wola_rotate.sv", "    coef <= steps", "    coef_out <= steps"),
        ("sfb_wola.sv", "    .coef (coef)\n  );", "    .coef_out (coef)\n  );")], ""),
}

# The diagnostic trial: the patch, built after a copy of the release's record in which
# the key fields of the lines that the patch moves are those the patched text gives.
# It is not a build of revision 1; it shows what the key alone decides.
REKEYED = "patched_rekeyed"


def fail(message):
    sys.exit(f"key_trials: {message}")


def make_variants(release_rtl, patched_rtl, constraints, out):
    bases = {"release": pathlib.Path(release_rtl), "patched": pathlib.Path(patched_rtl)}
    for name, (base, _, edits, _) in TRIALS.items():
        folder = pathlib.Path(out) / name
        if folder.exists():
            shutil.rmtree(folder)
        shutil.copytree(bases[base], folder / "rtl")
        shutil.copytree(constraints, folder / "constraints")
        for fname, old, new in edits:
            path = folder / fname if fname.startswith("constraints/") else folder / "rtl" / fname
            if old is WHOLE:
                shutil.copyfile(bases[new] / fname, path)
                continue
            text = path.read_text()
            if text.count(old) < 1:
                fail(f"{name}: {fname}: text to change not found: {old!r}")
            path.write_text(text.replace(old, new) if fname == "sfb_wola_multiplier.sv" else text.replace(old, new, 1))
        (folder / "option.txt").write_text(TRIALS[name][3] + "\n")
    folder = pathlib.Path(out) / REKEYED
    if folder.exists():
        shutil.rmtree(folder)
    shutil.copytree(bases["patched"], folder / "rtl")
    shutil.copytree(constraints, folder / "constraints")
    (folder / "option.txt").write_text("\n")


def parse(path):
    """Operator lines as (key1, key2, cover, price, rest); the closing cover line apart."""
    lines, closing = [], []
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if fields and fields[0] == "cover":
            if len(fields) != 4:
                fail(f"{path}:{number}: unparsed line")
            closing.append(line)
            continue
        if len(fields) < 8 or fields[3] != "/" or fields[7] != "/" or line.count("/") != 5:
            fail(f"{path}:{number}: unparsed line")
        try:
            int(fields[0], 16), int(fields[1], 16), int(fields[2])
            price = struct.unpack(">f", bytes.fromhex(fields[4].rjust(8, "0")))[0]
        except ValueError:
            fail(f"{path}:{number}: unparsed line")
        lines.append((fields[0], fields[1], fields[2], price, " ".join(fields[8:])))
    if not lines or len(closing) != 1:
        fail(f"{path}: no operator lines or not one closing line")
    return lines, closing[0]


def rekey(release_record, patched_record, out):
    """The release's record with each key that the patch moved replaced by the patched
    key of the line with the same times and loads, in order."""
    release, _ = parse(release_record)
    patched, _ = parse(patched_record)
    release_keys = {(r[0], r[1]) for r in release}
    patched_keys = {(p[0], p[1]) for p in patched}
    gone = [r for r in release if (r[0], r[1]) not in patched_keys]
    new = [p for p in patched if (p[0], p[1]) not in release_keys]
    if not gone or len(gone) != len(new):
        fail(f"{len(gone)} keys gone against {len(new)} new: no pairing")
    pairs = {}
    for r in gone:
        match = [p for p in new if p[4] == r[4] and (p[0], p[1]) not in pairs.values()]
        if not match:
            fail(f"no patched line with the times of {r[0]} {r[1]}")
        pairs[(r[0], r[1])] = (match[0][0], match[0][1])
    text = []
    for line in pathlib.Path(release_record).read_text().splitlines():
        fields = line.split()
        key = tuple(fields[:2])
        if key in pairs:
            line = " ".join(pairs[key]) + line[len(fields[0]) + 1 + len(fields[1]):]
        text.append(line)
    pathlib.Path(out).write_text("\n".join(text) + "\n")
    for old, replacement in pairs.items():
        print(f"rekeyed {' '.join(old)} -> {' '.join(replacement)}")


def table(release_record, folders):
    release, release_closing = parse(release_record)
    release_keys = {(r[0], r[1]) for r in release}
    first_keys, second_keys = {r[0] for r in release}, {r[1] for r in release}
    print("trial | operators followed (synthesis' count) | key pairs kept | second keys kept | "
          "moved: first key only, second only, both | price classes of moved lines | change")
    for folder in folders:
        folder = pathlib.Path(folder)
        name = folder.name
        lines, closing = parse(folder / "record.txt")
        counted = (folder / "followed.txt").read_text().split()
        if len(counted) != 2 or not all(c.isdigit() for c in counted):
            fail(f"{folder}/followed.txt: no count of followed operators")
        if len(lines) != len(release):
            fail(f"{name}: {len(lines)} operator lines against the release's {len(release)}")
        top = max(line[3] for line in lines)
        kept = sum((line[0], line[1]) in release_keys for line in lines)
        kept_second = sum(line[1] in second_keys for line in lines)
        moved = [line for line in lines if (line[0], line[1]) not in release_keys]
        first = sum(line[1] in second_keys and line[0] not in first_keys for line in moved)
        second = sum(line[0] in first_keys and line[1] not in second_keys for line in moved)
        both = len(moved) - first - second
        classes = {}
        for line in moved:
            c = round(top / line[3]) if line[3] > 0 else 0
            classes[c] = classes.get(c, 0) + 1
        shown = " ".join(f"1/{c} x{n}" for c, n in sorted(classes.items())) or "-"
        what = TRIALS[name][1] if name in TRIALS else "the patch after the release's record with the moved keys set to the patched ones"
        tail = "" if closing == release_closing else " (closing line differs)"
        print(f"{name} | {counted[0]} of {counted[1]} | {kept} of {len(release)} | {kept_second} of {len(release)} | "
              f"{first}, {second}, {both} | {shown} | {what}{tail}")


def main(argv):
    if len(argv) == 5 and argv[0] == "variants":
        make_variants(*argv[1:])
    elif len(argv) == 4 and argv[0] == "rekey":
        rekey(*argv[1:])
    elif len(argv) >= 3 and argv[0] == "table":
        table(argv[1], argv[2:])
    else:
        fail(__doc__)


if __name__ == "__main__":
    main(sys.argv[1:])
