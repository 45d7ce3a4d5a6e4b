# ----------------------------------------------------------------------------
# lcu_layout.py : retire bundle layout and sub-field access
# ----------------------------------------------------------------------------

# field table (name, LSB, width) in mismatch-vector order
FIELDS = (
    ("pc0",   0,   64),
    ("pc1",   64,  64),
    ("wb0",   128, 72),
    ("wb1",   200, 72),
    ("st0",   272, 115),
    ("st1",   387, 115),
    ("ld0",   502, 53),
    ("ld1",   555, 53),
    ("flags", 608, 32),
)

FIELD_INDEX = {name: index for index, (name, _, _) in enumerate(FIELDS)}

# sub-field offsets inside a field (offset, width)
WB_SUBFIELDS = {"en": (0, 1), "idx": (1, 7), "data": (8, 64)}
ST_SUBFIELDS = {"en": (0, 1), "attr": (1, 2), "be": (3, 8), "addr": (11, 40), "data": (51, 64)}
LD_SUBFIELDS = {"en": (0, 1), "attr": (1, 2), "size": (3, 2), "id": (5, 8), "addr": (13, 40)}

SUBFIELDS = {
    "wb0": WB_SUBFIELDS, "wb1": WB_SUBFIELDS,
    "st0": ST_SUBFIELDS, "st1": ST_SUBFIELDS,
    "ld0": LD_SUBFIELDS, "ld1": LD_SUBFIELDS,
}


def pack_bundle(**parts):
    """Build a bundle from whole fields (pc0=..., flags=...) or sub-fields (st0_addr=..., ld1_en=...)."""
    bundle = 0
    for key, value in parts.items():
        if key in FIELD_INDEX:
            _, lsb, width = FIELDS[FIELD_INDEX[key]]
            bundle |= (value & ((1 << width) - 1)) << lsb
            continue
        name, sub = key.split("_", 1)
        lsb = FIELDS[FIELD_INDEX[name]][1]
        offset, width = SUBFIELDS[name][sub]
        bundle |= (value & ((1 << width) - 1)) << (lsb + offset)
    return bundle
