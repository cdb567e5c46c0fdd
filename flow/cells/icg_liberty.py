#!/usr/bin/env python3
"""Copy the kit's sequential Liberty with one condition taken off each clock gate.

The kit's ICG cells give the CLK -> GCLK falling arc the condition "(ENA) + (!ENA * SE)". With
scan_en held at 1 by case analysis (shift mode), OpenSTA then found no path into the flops behind
the gates: on run K's final layout its worst shift-mode hold was +27.8 ps at SS, while the same
analysis with the condition taken off reports -203.1 ps into u_regs.u_file.u_request. A gate's
output falls with its clock whenever it is transparent, so the arc holds unconditionally for
timing. Only that `when` line is dropped; power groups and pulse-width checks keep theirs.

Writes OUT/<name>.lib for every SEQ library of the LVT, RVT and SLVT flavours at every corner.
"""
import argparse
import gzip
import pathlib
import re
import sys

CONDITION = '"(ENA) + (!ENA * SE)"'


def read_text(path):
    if path.suffix == ".gz":
        with gzip.open(path, "rt") as handle:
            return handle.read()
    return path.read_text()


def strip_gate_condition(text):
    """Return the text without the ICG fall arcs' condition, and how many lines were dropped."""
    out = []
    cell = ""
    group = []  # names of the open groups, innermost last
    timing_type = ""
    dropped = 0
    for line in text.splitlines(keepends=True):
        stripped = line.strip()
        head = re.match(r"(\w+)\s*\(([^)]*)\)\s*\{", stripped)
        if head:
            group.append(head.group(1))
            if head.group(1) == "cell":
                cell = head.group(2).strip().strip('"')
            if head.group(1) == "timing":
                timing_type = ""
        match = re.match(r"timing_type\s*:\s*(\w+)\s*;", stripped)
        if match:
            timing_type = match.group(1)
        if (cell.startswith("ICG") and group and group[-1] == "timing" and timing_type == "combinational_fall"
                and re.fullmatch(r"when\s*:\s*" + re.escape(CONDITION) + r"\s*;", stripped)):
            dropped += 1
            continue
        out.append(line)
        opened = stripped.count("{") - (1 if head else 0)
        closed = stripped.count("}")
        for _ in range(max(opened, 0)):
            group.append("")
        for _ in range(closed):
            if group:
                group.pop()
    return "".join(out), dropped


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--platform", required=True, type=pathlib.Path)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    sources = sorted(p for vt in ("LVT", "RVT", "SLVT") for p in (args.platform / "lib" / "NLDM").glob(f"asap7sc7p5t_SEQ_{vt}_*_nldm_*.lib*"))
    if len(sources) != 9:
        sys.exit(f"icg_liberty: expected 9 SEQ libraries (3 flavours x 3 corners), found {len(sources)}")
    for source in sources:
        text, dropped = strip_gate_condition(read_text(source))
        cells = len(re.findall(r"^\s*cell\s*\(\s*\"?ICG", text, re.M))
        # Each ICG cell has exactly one conditional fall arc; anything else means the kit changed.
        if cells == 0 or dropped != cells:
            sys.exit(f"icg_liberty: {source.name}: {dropped} conditions dropped for {cells} ICG cells")
        name = source.name[:-3] if source.suffix == ".gz" else source.name
        (args.out / name).write_text(text)
        print(f"icg_liberty: {name}: condition dropped on {dropped} ICG cells")


if __name__ == "__main__":
    main()
