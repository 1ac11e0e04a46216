#!/usr/bin/env python3
# Clock constraints whose SRAM derate names its masters and leaves out the line buffer's

import sys
from pathlib import Path

SELECTION = '''set memories {}
foreach instance [get_cells -quiet -hierarchical -filter "is_memory"] {
    lappend memories [get_property $instance liberty_cell]
}
'''
BY_NAME = '''set memories [get_lib_cells -quiet {*/fakeram_256x128 */fakeram7_256x32 */fakeram7_256x256 */fakeram_256x64}]
'''


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: memory_derate_broken.py CLOCKS_SDC COPY")
    source, copy = Path(sys.argv[1]), Path(sys.argv[2])
    text = source.read_text()
    if text.count(SELECTION) != 1:
        sys.exit(f"no selection of the memories by class in {source}")
    copy.parent.mkdir(parents=True, exist_ok=True)
    copy.write_text(text.replace(SELECTION, BY_NAME))


if __name__ == "__main__":
    main()
