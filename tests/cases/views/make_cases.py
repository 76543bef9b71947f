#!/usr/bin/env python3
"""Make the broken views that the read-back and the withdrawn-shape search must fail on.

The read-back cases are copies of the built views with one edit each, so they
are made at run time under the build folder and never committed.
"""

import argparse
import re
import sys
from pathlib import Path

# name, level, corner, mode, setting that takes the copy, view copied, edit, message expected
# An edit is a pattern and its replacement, made once unless a count follows (0 for every match).
READ_BACK_CASES = [
    ("liberty_pin_renamed", "oam_slice", "slow", "func", "CHECK_VIEW_LIB", "oam_slice/oam_slice_slow.lib",
     (r'pin\("init_done"\)', 'pin("init_done_q")'), "Liberty view has no pin init_done"),
    ("lef_pin_renamed", "nightjar_oam", "typical", "func", "CHECK_VIEW_LEF", "nightjar_oam/nightjar_oam.lef",
     (r"(PIN|END) irq\b", r"\1 irq_q", 0), "LEF view has no pin irq"),
    ("netlist_missing_cell", "nightjar_oam", "fast", "shift", "CHECK_NETLIST", "nightjar_oam/nightjar_oam.v",
     (r"^ BUFx2_ASAP7_75t_R ", " BUFx2_ASAP7_75t_Q "), "does not link"),
    ("slice_view_missing_cell", "nightjar_oam", "slow", "link", "CHECK_NETLIST", "nightjar_oam/nightjar_oam_with_physical.v",
     (r"^ oam_slice u_slice3 ", " oam_slice_old u_slice3 "), "does not link"),
    ("sdc_names_nothing", "oam_slice", "slow", "func", "CHECK_SDC", "oam_slice/sdc/oam_slice_func_slow.sdc",
     (r"\[get_ports \{pkt_desc_valid\}\]", "[get_ports {pkt_desc_vld}]"), "match nothing"),
    ("sdc_budget_from_port", "oam_slice", "slow", "func", "CHECK_SDC", "oam_slice/sdc/oam_slice_func_slow.sdc",
     (r"set_input_delay [0-9.]+ (-clock \[get_clocks \{clk\}\] -max -add_delay \[get_ports \{pkt_desc_valid\}\])",
      r"set_input_delay 500.0000 \1"), "under the block's own SDC"),
    ("spef_net_dropped", "oam_slice", "fast", "func", "CHECK_SPEF", "oam_slice/oam_slice_fast.spef",
     None, "loaded nets unannotated"),
]


def drop_first_net(text):
    """Removes the first net that has a load from the parasitics."""
    start = text.index("\n*D_NET ")
    end = text.index("\n*END\n", start) + len("\n*END")
    return text[:start] + text[end:]


def read_back_cases(views, out):
    rows = []
    for name, level, corner, mode, setting, source, edit, expect in READ_BACK_CASES:
        text = (views / source).read_text()
        if edit is None:
            changed = drop_first_net(text)
            count = 1
        else:
            pattern, replacement, *limit = edit
            changed, count = re.subn(pattern, replacement, text, count=limit[0] if limit else 1, flags=re.M)
        if count == 0 or changed == text:
            sys.exit(f"make_cases: case {name}: the edit finds nothing in {source}")
        target = out / f"{name}{''.join(Path(source).suffixes)}"
        target.write_text(changed)
        rows.append("\t".join([name, level, corner, mode, f"{setting}={target}", expect]))
    (out / "cases.tsv").write_text("".join(row + "\n" for row in rows))
    print(f"make_cases: {len(rows)} read-back cases in {out}")


def withdrawn_cases(out):
    try:
        import klayout.db as kdb
    except ImportError as error:
        sys.exit(f"make_cases: no klayout module for the GDS cases ({error})")

    # A top that places the withdrawn shape, and one that only carries it as a loose cell
    for name, placed in (("withdrawn_placed", True), ("withdrawn_loose", False)):
        layout = kdb.Layout()
        layout.dbu = 0.001
        top = layout.create_cell("case_top")
        shape = layout.create_cell("fakeram_256x64")
        layer = layout.layer(kdb.LayerInfo(10, 0))
        shape.shapes(layer).insert(kdb.Box(0, 0, 8360, 42000))
        top.shapes(layer).insert(kdb.Box(0, 0, 100, 100))
        if placed:
            top.insert(kdb.CellInstArray(shape.cell_index(), kdb.Trans()))
        layout.write(str(out / f"{name}.gds"))

    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("case_top")
    released = layout.create_cell("fakeram7_256x32")
    layer = layout.layer(kdb.LayerInfo(10, 0))
    released.shapes(layer).insert(kdb.Box(0, 0, 8360, 42000))
    top.insert(kdb.CellInstArray(released.cell_index(), kdb.Trans()))
    layout.write(str(out / "released.gds"))

    (out / "unreadable.gds").write_text("this is no stream file\n")
    (out / "absent.gds").unlink(missing_ok=True)
    print(f"make_cases: withdrawn-shape GDS cases in {out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", type=Path, help="folder of the built views")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--withdrawn-only", action="store_true")
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    withdrawn_cases(args.out)
    if args.withdrawn_only:
        return
    if args.views is None:
        sys.exit("make_cases: --views is needed for the read-back cases")
    read_back_cases(args.views, args.out)


if __name__ == "__main__":
    main()
