#!/usr/bin/env python3
"""Run-time copies of kit views"""

import os
import re
import sys

MACRO = "sky130_sram_2kbyte_1rw1r_32x512_8"
KIT = os.path.join(os.environ["PDK_ROOT"], "sky130A", "libs.ref", "sky130_sram_macros")


def write(path, text):
    with open(path + ".part", "w") as out:
        out.write(text)
    os.replace(path + ".part", path)
    print(f"Wrote {path}")


def sram_liberty(folder):
    # Drop the 0.04 ns pin limit, which no driver meets at the slow corner
    # and which stops repair_design there. The SDC sets the limit instead.
    name = f"{MACRO}_TT_1p8V_25C.lib"
    with open(os.path.join(KIT, "lib", name)) as source:
        text = source.read()
    text, count = re.subn(r"^\s*max_transition\s*:\s*0\.04\s*;\s*\n", "", text, flags=re.M)
    if count == 0:
        sys.exit(f"platform: no 0.04 ns limit found in {name}")
    print(f"Removed {count} pin limits of 0.04 ns")
    write(os.path.join(folder, name), f"/* Copy of the kit's {name}, written by flow/common/platform.py */\n" + text)


def sram_lef(folder):
    # Give each input pin a gate area, because the kit's LEF has none and
    # antenna repair would otherwise leave the nets into the macro unchecked.
    name = f"{MACRO}.lef"
    with open(os.path.join(KIT, "lef", name)) as source:
        text = source.read()
    text, count = re.subn(r"^(\s*)DIRECTION INPUT ;\n", r"\1DIRECTION INPUT ;\n\1ANTENNAGATEAREA 0.06 ;\n", text, flags=re.M)
    if count == 0:
        sys.exit(f"platform: no input pin found in {name}")
    print(f"Gave {count} input pins a gate area")
    write(os.path.join(folder, name), f"# Copy of the kit's {name}, written by flow/common/platform.py\n" + text)


def main():
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    sram_liberty(folder)
    sram_lef(folder)


if __name__ == "__main__":
    main()
