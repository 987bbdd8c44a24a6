#!/usr/bin/env python3
import argparse
import pathlib
import re

parser = argparse.ArgumentParser()
parser.add_argument("--kit", required=True, help="the platform's stdcell Verilog folder")
parser.add_argument("--flavours", nargs="+", required=True, help="threshold tags of the netlists, such as L R")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

kit = pathlib.Path(arguments.kit)
out = pathlib.Path(arguments.out)
out.mkdir(parents=True, exist_ok=True)

# behavioural cells and the empty physical cells, without the platform's own stand-in dff.v
sources = sorted(kit.glob("asap7sc7p5t_*_RVT_*.v")) + [kit / "empty.v"]
missing = [str(path) for path in sources if not path.is_file()]
if len(sources) < 2 or missing:
    raise SystemExit(f"cell models not found in {kit}: {' '.join(missing) or 'no asap7sc7p5t files'}")

# the kit has Verilog for its regular threshold cells only, and the other flavours are the same models under their
# own names, so those are written here at run time while the regular ones are read where the kit is installed
files = []
for flavour in arguments.flavours:
    if flavour == "R":
        files += [str(path.resolve()) for path in sources]
        continue
    target = out / f"asap7_{flavour}.v"
    renamed = re.compile(r"_ASAP7_75t_R\b")
    with open(target, "w") as handle:
        for path in sources:
            handle.write(renamed.sub(f"_ASAP7_75t_{flavour}", path.read_text()))
    files.append(str(target.resolve()))

(out / "cells.f").write_text("".join(f"{name}\n" for name in files))
print(f"cell models: {len(files)} files for flavours {' '.join(arguments.flavours)}")
