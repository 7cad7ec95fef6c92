#!/usr/bin/env python3
# ============================================================================
#  check_views.py                  Completeness of a revision's hand-off views
# ============================================================================

import argparse
import os
import re
import sys

# Operating point of each corner of the ASAP7 libraries
CORNERS = {
    "ss": (0.63, 100.0),
    "tt": (0.70, 25.0),
    "ff": (0.77, 0.0),
}
CLOCKS = ["core_clk", "apb_clk"]


def expected_files(design, revision, modes, corners):
    files = [
        f"gds/{design}.gds",
        f"lef/{design}.lef",
        f"verilog/{design}.v",
        f"{design}_pins.rpt",
    ]
    files += [f"spef/{design}_{corner}.spef" for corner in corners]
    files += [f"sdc/{design}_{mode}.sdc" for mode in modes]
    files += [f"lib/{design}_{revision}_{mode}_{corner}.lib" for mode in modes for corner in corners]
    return files


def liberty_faults(path, library, design, corner):
    text = open(path, errors="replace").read()
    faults = []

    match = re.search(r"^\s*library\s*\(\s*\"?([\w.]+)\"?\s*\)", text, re.MULTILINE)
    if not match:
        return ["no library statement"]
    if match.group(1) != library:
        faults.append(f"library is {match.group(1)}, not {library}")

    voltage, temperature = CORNERS[corner]
    for key, value in (("nom_voltage", voltage), ("nom_temperature", temperature)):
        found = re.search(rf"^\s*{key}\s*:\s*([-\d.eE+]+)\s*;", text, re.MULTILINE)
        if not found:
            faults.append(f"no {key}")
        elif abs(float(found.group(1)) - value) > 1e-6:
            faults.append(f"{key} is {found.group(1)}, not {value:g} of the {corner} corner")

    if not re.search(rf"^\s*cell\s*\(\s*\"?{design}\"?\s*\)", text, re.MULTILINE):
        faults.append(f"no cell {design}")

    for clock in CLOCKS:
        pin = re.search(rf"pin\s*\(\s*\"?{clock}\"?\s*\)\s*\{{([^{{}}]*)", text)
        if not pin:
            faults.append(f"no pin {clock}")
        elif not re.search(r"clock\s*:\s*true\s*;", pin.group(1)):
            faults.append(f"pin {clock} is not a clock")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views")
    parser.add_argument("--design", required=True)
    parser.add_argument("--revision", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    args = parser.parse_args()

    unknown = [corner for corner in args.corners if corner not in CORNERS]
    if unknown:
        print(f"check_views: FAIL unknown corner {unknown[0]}")
        return 1

    failed = 0
    for name in expected_files(args.design, args.revision, args.modes, args.corners):
        path = os.path.join(args.views, name)
        if not os.path.isfile(path):
            faults = ["missing"]
        elif os.path.getsize(path) == 0:
            faults = ["empty"]
        elif name.endswith(".lib"):
            mode, corner = name[:-4].split("_")[-2:]
            library = f"{args.design}_{args.revision}_{mode}_{corner}"
            faults = liberty_faults(path, library, args.design, corner)
        else:
            faults = []
        if faults:
            failed += 1
            print(f"FAIL {name}: {'; '.join(faults)}")
        else:
            print(f"ok   {name}")

    checked = len(expected_files(args.design, args.revision, args.modes, args.corners))
    if failed:
        print(f"check_views: FAIL {failed} of {checked} views of {args.revision}")
        return 1
    print(f"check_views: PASS {checked} views of {args.revision}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
