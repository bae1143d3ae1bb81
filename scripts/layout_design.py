# Design reading for the layout checks

import os

import odb

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
TECH_LEF = os.path.join(KIT, "sg13g2_stdcell", "lef", "sg13g2_tech.lef")
MACROS = ("RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_1P_256x16_c2_bm_bist")


class DesignError(Exception):
    pass


def read_design(path):
    # Read a database, or a DEF over the kit's LEFs, and return its block.
    if not os.path.isfile(path):
        raise DesignError(f"cannot read {path}")
    db = odb.dbDatabase.create()
    if path.endswith(".odb"):
        odb.read_db(db, path)
    elif path.endswith(".def"):
        lefs = [TECH_LEF, os.path.join(KIT, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")]
        lefs += [os.path.join(KIT, "sg13g2_sram", "lef", macro + ".lef") for macro in MACROS]
        for lef in lefs:
            if not os.path.isfile(lef):
                raise DesignError(f"cannot read {lef}")
            odb.read_lef(db, lef)
        odb.read_def(db.getTech(), path)
    else:
        raise DesignError(f"{path} is neither an .odb nor a .def")
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise DesignError(f"{path} holds no design")
    return db, chip.getBlock()
