#!/usr/bin/env python3
# Copy of the hand-off views with a pin renamed in the abstract and an output's arcs cut from the fast model

import sys
from pathlib import Path


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: handoff_broken.py HANDOFF_DIR OUTPUT_DIR")
    source, target = Path(sys.argv[1]), Path(sys.argv[2])
    (target / "work").mkdir(parents=True, exist_ok=True)

    # Unchanged views
    for name in ["kloten_ecc.sdc", "kloten_ecc_slow.lib", "kloten_ecc_typical.lib", "work/ports.txt"]:
        link = target / name
        if link.is_symlink() or link.exists():
            link.unlink()
        link.symlink_to((source / name).resolve())

    # Abstract with rd_valid renamed
    abstract = (source / "kloten_ecc.lef").read_text()
    if "  PIN rd_valid\n" not in abstract:
        sys.exit("no pin rd_valid in the abstract")
    (target / "kloten_ecc.lef").write_text(abstract.replace("  PIN rd_valid\n", "  PIN rd_valid_renamed\n", 1))

    # Fast model with irq cut down to its first lines
    model = (source / "kloten_ecc_fast.lib").read_text()
    start = model.index('pin("irq")')
    end = model.index("pin(", start + 1)
    pin = model[start:end]
    if "timing()" not in pin:
        sys.exit("irq has no timing group in the fast model")
    model = model[:start] + pin.split("timing()")[0] + "}\n" + model[end:]
    (target / "kloten_ecc_fast.lib").write_text(model)


if __name__ == "__main__":
    main()
