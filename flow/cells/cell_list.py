#!/usr/bin/env python3
import argparse
import gzip
import pathlib
import re
import sys

FAMILIES = ("AO", "OA", "INVBUF", "SIMPLE", "SEQ")
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
PHYSICAL_CLASSES = ("SPACER", "WELLTAP", "ENDCAP")
MAX_INVERTING_INPUTS = 6


def read_text(path):
    if path.suffix == ".gz":
        with gzip.open(path, "rt") as handle:
            return handle.read()
    return path.read_text()


def liberty_cells(text):
    """Yield (cell name, number of input pins) for each cell group."""
    heads = list(re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M))
    for index, head in enumerate(heads):
        end = heads[index + 1].start() if index + 1 < len(heads) else len(text)
        body = text[head.end():end]
        inputs = 0
        for pin in re.finditer(r"^\s*pin\s*\(\s*\"?\w+\"?\s*\)\s*\{", body, re.M):
            direction = re.search(r"direction\s*:\s*\"?(\w+)", body[pin.end():])
            if direction and direction.group(1) == "input":
                inputs += 1
        yield head.group(1), inputs


def drive_strength(name):
    base = name.split("_ASAP7_")[0]
    match = re.search(r"x(\d*)(?:p(\d+))?[A-Za-z]*$", base)
    if not match or not (match.group(1) or match.group(2)):
        raise ValueError(f"no drive strength in cell name {name}")
    whole = int(match.group(1) or 0)
    fraction = float("0." + match.group(2)) if match.group(2) else 0.0
    return whole + fraction


def is_inverting_and_or(name):
    base = re.sub(r"x\d*(?:p\d+)?[A-Za-z]*$", "", name.split("_ASAP7_")[0])
    if base.startswith(("AOI", "OAI")):
        return True
    # compound gates such as A2O1A1I and O2A1O1I
    return re.fullmatch(r"(?:[AO]\d+)+[AO]?I", base) is not None


def flavour_of(name):
    return FLAVOURS[name.rsplit("_", 1)[1]]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True, help="the ASAP7 platform folder")
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    platform = pathlib.Path(args.platform)
    output = pathlib.Path(args.out)
    output.mkdir(parents=True, exist_ok=True)

    # LIBERTY: FIVE FAMILIES OF EVERY FLAVOUR
    removed = {}
    allowed = {}
    libraries = 0
    for family in FAMILIES:
        for tag, flavour in FLAVOURS.items():
            pattern = f"asap7sc7p5t_{family}_{flavour}_{args.corner}_nldm_*.lib*"
            matches = sorted((platform / "lib" / "NLDM").glob(pattern))
            if not matches:
                sys.exit(f"cell_list: no Liberty file matches {pattern}")
            # the oldest release of a library is the one the platform reads
            text = read_text(matches[0])
            libraries += 1
            for cell, inputs in liberty_cells(text):
                rules = []
                if drive_strength(cell) < 1.0:
                    rules.append("drive_below_x1")
                if is_inverting_and_or(cell) and inputs > MAX_INVERTING_INPUTS:
                    rules.append("inverting_over_6_inputs")
                if family == "SEQ" and flavour == "SLVT":
                    rules.append("slvt_sequential")
                if rules:
                    removed[cell] = rules
                else:
                    allowed[cell] = (flavour, "seq" if family == "SEQ" else "logic")

    # LEF: PHYSICAL CELLS STAY
    for tag, flavour in FLAVOURS.items():
        lef = platform / "lef" / f"asap7sc7p5t_28_{tag}_1x_220121a.lef"
        text = read_text(lef)
        for macro in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            kind = re.search(r"CLASS\s+CORE\s+(\w+)", macro.group(2))
            if kind and kind.group(1) in PHYSICAL_CLASSES:
                allowed[macro.group(1)] = (flavour, "physical")

    if not removed or not allowed:
        sys.exit("cell_list: empty result, the platform files were not read")

    # OUTPUT
    with open(output / "dont_use.txt", "w") as handle:
        for cell in sorted(removed):
            handle.write(cell + "\n")
    with open(output / "removed.tsv", "w") as handle:
        handle.write("cell\trule\n")
        for cell in sorted(removed):
            handle.write(f"{cell}\t{','.join(removed[cell])}\n")
    with open(output / "allowed.txt", "w") as handle:
        for cell in sorted(allowed):
            flavour, kind = allowed[cell]
            handle.write(f"{cell}\t{flavour}\t{kind}\n")

    counts = {}
    for rules in removed.values():
        for rule in rules:
            counts[rule] = counts.get(rule, 0) + 1
    summary = ", ".join(f"{rule} {count}" for rule, count in sorted(counts.items()))
    print(f"cell_list: {libraries} libraries, {len(allowed)} cells kept, "
          f"{len(removed)} removed ({summary})")


if __name__ == "__main__":
    main()
