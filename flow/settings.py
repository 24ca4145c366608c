# ============================================================================
# settings.py : level settings and ASAP7 views for the flow
# ============================================================================

import os
import re

VT_TAGS = {"LVT": "L", "RVT": "R", "SLVT": "SL"}


def read_settings(path):
    settings = {}
    with open(path) as text:
        for line in text:
            line = line.split("#", 1)[0]
            match = re.match(r"^\s*([A-Z0-9_]+)\s*=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def kit_views(settings):
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    lib_dir = os.path.join(platform, "lib", "NLDM")
    vts = settings["VT_LIST"].split()
    libs = []
    lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    for vt in vts:
        tag = VT_TAGS[vt]
        libs += [
            f"{lib_dir}/asap7sc7p5t_SEQ_{vt}_SS_nldm_220123.lib",
            f"{lib_dir}/asap7sc7p5t_INVBUF_{vt}_SS_nldm_220122.lib.gz",
            f"{lib_dir}/asap7sc7p5t_SIMPLE_{vt}_SS_nldm_211120.lib.gz",
            f"{lib_dir}/asap7sc7p5t_AO_{vt}_SS_nldm_211120.lib.gz",
            f"{lib_dir}/asap7sc7p5t_OA_{vt}_SS_nldm_211120.lib.gz",
        ]
        lefs.append(f"{platform}/lef/asap7sc7p5t_28_{tag}_1x_220121a.lef")
    for macro in settings["MACROS"].split():
        if f"VIEWS_{macro}" in settings:
            lef, lib = settings[f"VIEWS_{macro}"].split()
        else:
            lef, lib = f"{platform}/lef/{macro}.lef", f"{lib_dir}/{macro}.lib"
        lefs.append(lef)
        libs.append(lib)
    return lefs, libs


def macro_plan(settings):
    """Each MACRO_* entry: instance pattern, x, y (um) and orientation."""
    plan = []
    for name, value in sorted(settings.items()):
        if not name.startswith("MACRO_") or name == "MACRO_HALO":
            continue
        pattern, x, y, orientation = value.split()
        plan.append((name, pattern, float(x), float(y), orientation))
    return plan


def pin_groups(settings, key):
    """Port names of PIN_INPUTS or PIN_OUTPUTS, one list a group, top to bottom."""
    return [group.split() for group in settings[key].split("|")]
