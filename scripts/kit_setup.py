#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# kit_setup.py : build the kit views that the flow reads
# ----------------------------------------------------------------------------
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

CORNERS = {
    "slow": "slow_1p08V_125C",
    "typ": "typ_1p20V_25C",
    "fast": "fast_1p32V_m40C",
}

# The SRAM views are characterised at -55 C for the fast corner, against
# -40 C for the cells, so each corner names its macro view separately.
MACRO_CORNERS = {
    "slow": "slow_1p08V_125C",
    "typ": "typ_1p20V_25C",
    "fast": "fast_1p32V_m55C",
}

MACROS = {
    "RM_IHPSG13_1P_512x64_c2_bm_bist": ["kfp_lane", "kfp_top"],
    "RM_IHPSG13_1P_512x32_c2_bm_bist": ["kfp_top"],
    "RM_IHPSG13_1P_256x16_c2_bm_bist": ["kfp_top"],
}

# The withdrawn shape and every other unused one are left out of the copy,
# so no flow step can pick them up from the platform folder.
WITHDRAWN = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

VIEW_FOLDERS = ("lef", "gds", "lib", "cdl", "verilog")

# Platform files that the flow never reads and that name the withdrawn shape
PLATFORM_SKIP = {"sg13g2_update.py"}


def environment(name):
    value = os.environ.get(name)
    if not value:
        sys.exit(f"kit_setup: {name} is not set")
    path = Path(value)
    if not path.is_dir():
        sys.exit(f"kit_setup: {name} = {value} is not a folder")
    return path


def is_macro_view(name):
    return name.startswith("RM_IHPSG13_")


def used_macro(name):
    return next((macro for macro in MACROS if name.startswith(macro + ".") or name.startswith(macro + "_")), None)


def copy(source, target):
    """Copy unless an equal file is already there, so reruns are quick."""
    target.parent.mkdir(parents=True, exist_ok=True)
    if target.is_symlink():
        target.unlink()
    if target.exists():
        same = target.stat()
        new = source.stat()
        if same.st_size == new.st_size and int(same.st_mtime) == int(new.st_mtime):
            return
    shutil.copy2(source, target)


def copy_platform(platform, sram, out):
    """Copy the platform without macro views, then add the used shapes' views."""
    copied = set()

    for source in sorted(platform.rglob("*")):
        relative = source.relative_to(platform)
        if source.is_dir() or relative.name in PLATFORM_SKIP:
            continue
        if relative.parts[0] in VIEW_FOLDERS and is_macro_view(relative.name):
            continue
        copy(source.resolve(), out / relative)
        copied.add(relative)

    # Macro views: the platform's copy where it has one, else the kit's
    for folder in VIEW_FOLDERS:
        for macro in MACROS:
            found = False
            for base in (platform, sram):
                views = sorted((base / folder).glob(f"{macro}[._]*"))
                if views:
                    for source in views:
                        copy(source, out / folder / source.name)
                        copied.add(Path(folder) / source.name)
                    found = True
                    break
            if not found:
                sys.exit(f"kit_setup: no {folder} view of {macro} in {platform} or {sram}")

    # Remove what an earlier run left and this one did not copy
    for stale in sorted(out.rglob("*"), reverse=True):
        relative = stale.relative_to(out)
        if stale.is_file() and relative not in copied:
            stale.unlink()
        elif stale.is_dir() and not any(stale.iterdir()):
            stale.rmdir()


def macro_view(platform_copy, folder, macro, corner=None):
    if folder == "lib":
        path = platform_copy / "lib" / f"{macro}_{MACRO_CORNERS[corner]}.lib"
    elif folder == "verilog":
        path = platform_copy / "verilog" / f"{macro}.v"
    else:
        path = platform_copy / folder / f"{macro}.{folder}"
    if not path.is_file():
        sys.exit(f"kit_setup: missing {path}")
    return str(path)


def cell_view(platform_copy, relative):
    path = platform_copy / relative
    if not path.is_file():
        sys.exit(f"kit_setup: missing {path}")
    return str(path)


def views(platform_copy, sram):
    """Every list that the flow reads, for the whole kit and for each level."""
    kit = {
        "platform_dir": str(platform_copy),
        "tech_lef": [cell_view(platform_copy, "lef/sg13g2_tech.lef")],
        "cell_lef": [cell_view(platform_copy, "lef/sg13g2_stdcell.lef")],
        "cell_gds": [cell_view(platform_copy, "gds/sg13g2_stdcell.gds")],
        "cell_cdl": [cell_view(platform_copy, "cdl/sg13g2_stdcell.cdl")],
        "cell_verilog": [cell_view(platform_copy, "verilog/sg13g2_stdcell.v")],
        "sram_behavioral": [str(sram / "verilog" / "RM_IHPSG13_1P_core_behavioral_bm_bist.v")],
        "corners": {role: name for role, name in CORNERS.items()},
        "macro_corners": {role: name for role, name in MACRO_CORNERS.items()},
    }
    for role, name in CORNERS.items():
        kit[f"cell_lib_{role}"] = [cell_view(platform_copy, f"lib/sg13g2_stdcell_{name}.lib")]

    levels = {}
    for level in ("kfp_lane", "kfp_top"):
        used = [macro for macro, owners in MACROS.items() if level in owners]
        entry = {"macros": used}
        for folder in ("lef", "gds", "cdl", "verilog"):
            entry[f"macro_{folder}"] = [macro_view(platform_copy, folder, macro) for macro in used]
        for role in CORNERS:
            entry[f"macro_lib_{role}"] = [macro_view(platform_copy, "lib", macro, role) for macro in used]
        levels[level] = entry
    kit["levels"] = levels
    return kit


def write_lists(kit, out):
    """One path a line, for scripts and for the withdrawn-shape check."""
    lists = []
    for key, value in kit.items():
        if isinstance(value, list):
            lists.append((out / f"{key}.list", value))
    for level, entry in kit["levels"].items():
        for key, value in entry.items():
            if key != "macros":
                lists.append((out / f"{level}.{key}.list", value))
    for path, lines in lists:
        path.write_text("".join(line + "\n" for line in lines))
    return [path for path, _ in lists]


def write_make(kit, out):
    lines = [
        "# Written by scripts/kit_setup.py; rebuilt on every run.",
        f"KIT_PLATFORM_DIR   := {kit['platform_dir']}",
        f"KIT_TECH_LEF       := {' '.join(kit['tech_lef'])}",
        f"KIT_CELL_LEF       := {' '.join(kit['cell_lef'])}",
        f"KIT_CELL_GDS       := {' '.join(kit['cell_gds'])}",
        f"KIT_CELL_CDL       := {' '.join(kit['cell_cdl'])}",
        f"KIT_CELL_VERILOG   := {' '.join(kit['cell_verilog'])}",
        f"KIT_SRAM_BEHAVIORAL := {' '.join(kit['sram_behavioral'])}",
    ]
    for role in CORNERS:
        lines.append(f"KIT_CELL_LIB_{role.upper():<6} := {' '.join(kit[f'cell_lib_{role}'])}")
    for level, entry in kit["levels"].items():
        prefix = "KIT_" + level.upper().replace("KFP_", "")
        lines.append(f"{prefix}_MACROS := {' '.join(entry['macros'])}")
        for key, value in entry.items():
            if key != "macros":
                lines.append(f"{prefix}_{key.upper()} := {' '.join(value)}")
    (out / "kit.mk").write_text("\n".join(lines) + "\n")


def write_tcl(kit, out):
    def braced(values):
        return "{" + " ".join(values) + "}"

    lines = [
        "# Written by scripts/kit_setup.py; rebuilt on every run.",
        f"set ::kit(platform_dir) {kit['platform_dir']}",
    ]
    for key in ("tech_lef", "cell_lef", "cell_gds", "cell_cdl", "cell_verilog", "sram_behavioral"):
        lines.append(f"set ::kit({key}) {braced(kit[key])}")
    for role in CORNERS:
        lines.append(f"set ::kit(cell_lib_{role}) {braced(kit[f'cell_lib_{role}'])}")
    for level, entry in kit["levels"].items():
        for key, value in entry.items():
            lines.append(f"set ::kit({level},{key}) {braced(value)}")
    (out / "kit.tcl").write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Build the kit views that the flow reads, without the withdrawn shape.")
    parser.add_argument("--out", default=str(ROOT / "build" / "kit"), help="output folder (default build/kit)")
    arguments = parser.parse_args()

    pdk = environment("PDK_ROOT") / "ihp-sg13g2"
    flow = environment("FLOW_HOME")
    platform = flow / "platforms" / "ihp-sg13g2"
    sram = pdk / "libs.ref" / "sg13g2_sram"
    for folder in (pdk, platform, sram):
        if not folder.is_dir():
            sys.exit(f"kit_setup: missing {folder}")

    # Resolved, because the equivalence checker refuses paths through a link
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    out = out.resolve()
    platform_copy = out / "platform"

    copy_platform(platform, sram, platform_copy)
    kit = views(platform_copy, sram)
    lists = write_lists(kit, out)
    write_make(kit, out)
    write_tcl(kit, out)
    (out / "kit.json").write_text(json.dumps(kit, indent=2) + "\n")

    # Nothing in the copy or the lists may name the withdrawn shape
    leftovers = [str(path) for path in platform_copy.rglob("*") if WITHDRAWN in path.name]
    if leftovers:
        sys.exit("kit_setup: withdrawn views copied: " + " ".join(leftovers))
    check = ROOT / "scripts" / "check_withdrawn.py"
    checked = [str(path) for path in lists] + [str(out / "kit.mk"), str(out / "kit.tcl")]
    result = subprocess.run([sys.executable, str(check), *checked])
    if result.returncode != 0:
        sys.exit("kit_setup: the withdrawn-shape check failed on the kit lists")

    print(f"kit_setup: {len(lists)} lists, kit.mk, kit.tcl and kit.json in {out}")
    print(f"kit_setup: macros {', '.join(MACROS)}; fast macro views are {MACRO_CORNERS['fast']}")


if __name__ == "__main__":
    main()
