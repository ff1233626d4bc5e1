#!/usr/bin/env python3
"""usage: setup_platform.py KIT_PLATFORM_DIR OUTPUT_DIR"""

import re
import shutil
import sys
from pathlib import Path

REMOVED_LAYERS = {"V7", "M8", "V8", "M9", "V9", "Pad"}
TECH_LEF = "lef/asap7_tech_1x_201209.lef"


def cut_tech_lef(text):
    out = []
    lines = text.splitlines(keepends=True)
    index = 0
    removed = []
    while index < len(lines):
        line = lines[index]
        head = re.match(r"^(LAYER|VIA|VIARULE)\s+(\S+)", line)
        if not head:
            out.append(line)
            index += 1
            continue

        kind, name = head.groups()
        end = index + 1
        while not re.match(r"^END\s+" + re.escape(name) + r"\s*$", lines[end]):
            end += 1
        block = lines[index:end + 1]
        used = {m.group(1) for m in re.finditer(r"^\s*LAYER\s+(\S+)\s*;", "".join(block[1:]), re.M)}
        if (kind == "LAYER" and name in REMOVED_LAYERS) or (kind != "LAYER" and used & REMOVED_LAYERS):
            removed.append(f"{kind} {name}")
        else:
            out.extend(block)
        index = end + 1

    result = "".join(out)
    for layer in REMOVED_LAYERS:
        if re.search(r"\bLAYER\s+" + layer + r"\b", result):
            sys.exit(f"setup_platform: layer {layer} is still named in the technology LEF")
    return result, removed


def drop_lines(path, pattern):
    text = path.read_text()
    kept = [line for line in text.splitlines(keepends=True) if not re.search(pattern, line)]
    path.write_text("".join(kept))
    return len(text.splitlines()) - len(kept)


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    kit = Path(sys.argv[1])
    platform = Path(sys.argv[2])
    if not (kit / TECH_LEF).is_file():
        sys.exit(f"setup_platform: {kit / TECH_LEF} not found")

    if platform.exists():
        shutil.rmtree(platform)
    shutil.copytree(kit, platform, symlinks=False)

    tech = platform / TECH_LEF
    text, removed = cut_tech_lef(tech.read_text())
    tech.write_text(text)
    print(f"technology LEF: removed {len(removed)} objects: {', '.join(removed)}")

    # tracks and RC for the layers that stay
    count = drop_lines(platform / "openRoad/make_tracks.tcl", r"^make_tracks\s+(M8|M9|Pad)\b")
    print(f"make_tracks.tcl: removed {count} lines")
    count = drop_lines(platform / "setRC.tcl", r"set_layer_rc\s+-via\s+(V7|V8|V9)\b")
    print(f"setRC.tcl: removed {count} lines")

    # M7 is the top routing layer
    config = platform / "config.mk"
    text = config.read_text()
    text, count = re.subn(r"^export MAX_ROUTING_LAYER\s*\?=.*$", "export MAX_ROUTING_LAYER       = M7", text, flags=re.M)
    if count != 1:
        sys.exit("setup_platform: MAX_ROUTING_LAYER not found in config.mk")
    config.write_text(text)

    for name in ("lef", "openRoad", "setRC.tcl", "fastroute.tcl"):
        for file in ([platform / name] if (platform / name).is_file() else (platform / name).rglob("*")):
            if file.is_file() and file.suffix in (".lef", ".tcl") and re.search(r"\b(M8|M9|V7|V8|V9)\b", file.read_text()):
                if file.parent.name != "pdn":
                    sys.exit(f"setup_platform: {file} still names a removed layer")


if __name__ == "__main__":
    main()
