#!/usr/bin/env python3
# ============================================================================
# rename_modules.py
# Prefixes every module name of a set of sources
# ============================================================================

import argparse
import pathlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--prefix", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("files", nargs="+")
args = parser.parse_args()

# Module names declared in the set
texts = {}
names = set()
declaration = re.compile(r"^\s*module\s+(?:automatic\s+|static\s+)?([A-Za-z_]\w*)", re.M)
for name in args.files:
    path = pathlib.Path(name)
    if not path.is_file():
        sys.exit(f"rename_modules: missing source {name}")
    texts[path] = path.read_text()
    found = declaration.findall(texts[path])
    if not found:
        sys.exit(f"rename_modules: no module in {name}")
    names.update(found)

clashes = [name for name in names if name.startswith(args.prefix)]
if clashes:
    sys.exit(f"rename_modules: already prefixed: {' '.join(sorted(clashes))}")

# Every whole-word use of a declared name is renamed, declarations,
# instances and bind targets alike.
reference = re.compile(r"\b(" + "|".join(sorted(names, key=len, reverse=True)) + r")\b")
out = pathlib.Path(args.out)
out.mkdir(parents=True, exist_ok=True)
uses = 0
for path, text in texts.items():
    renamed, count = reference.subn(args.prefix + r"\1", text)
    uses += count
    (out / (args.prefix + path.name)).write_text(renamed)

print(f"rename_modules: {len(names)} modules, {uses} uses, {len(texts)} files into {out}")
