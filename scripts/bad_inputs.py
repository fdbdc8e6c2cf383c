#!/usr/bin/env python3
import argparse
import re
from pathlib import Path


def section_replace(text, name, function):
    match = re.search(r"(^%s\s+\d+\s*;)(.*?)(^END\s+%s)" % (name, name), text, re.M | re.S)
    return text[:match.start(2)] + function(match.group(2)) + text[match.end(2):]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--pdn", required=True)
    parser.add_argument("--place", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    output = Path(args.output)
    output.mkdir(parents=True, exist_ok=True)

    floorplan = Path(args.floorplan).read_text()
    place = Path(args.place).read_text()
    pdn = Path(args.pdn).read_text()

    # context and directory macros left out: utilisation falls
    text = section_replace(floorplan, "COMPONENTS",
                           lambda body: re.sub(r"^\s*-\s+\S+\s+fakeram7_2048x39\s[^;]*;\n", "", body, flags=re.M))
    (output / "utilisation.def").write_text(text)

    # every cell in slvt
    text = section_replace(place, "COMPONENTS", lambda body: re.sub(r"_ASAP7_75t_L\b", "_ASAP7_75t_SL", body))
    (output / "slvt.def").write_text(text)

    # m7 straps four times wider
    text = section_replace(pdn, "SPECIALNETS", lambda body: re.sub(r"\b(ROUTED|NEW)\s+M7\s+(\d+)",
                                                                    lambda m: f"{m.group(1)} M7 {4 * int(m.group(2))}", body))
    (output / "grid.def").write_text(text)

    # one bank turned round, one port on m8 and one chain cut
    text = re.sub(r"(fakeram_256x128 \+ FIXED \( -?\d+ -?\d+ \) )FN", r"\1N", place, count=1)
    text = section_replace(text, "PINS", lambda body: re.sub(r"LAYER M[4-7] ", "LAYER M8 ", body, count=1))
    text = section_replace(text, "NETS", lambda body: re.sub(r"\(\s*(\S+)\s+SI\s*\)", "", body, count=1))
    (output / "floorplan.def").write_text(text)


if __name__ == "__main__":
    main()
