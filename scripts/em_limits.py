# DC limits for 11 years at 105 C, from the kit's process specification, section Maximum
# Current Densities. A wire up to the given width has a fixed limit in mA, a wider one is
# limited in mA per um of drawn width. Cuts are limited in mA each.
WIRE_LIMITS = {
    "Metal1": (0.36, 0.36, 1.0),
    "Metal2": (0.30, 0.60, 2.0),
    "Metal3": (0.30, 0.60, 2.0),
    "Metal4": (0.30, 0.60, 2.0),
    "Metal5": (0.30, 0.60, 2.0),
    "TopMetal1": (0.0, 0.0, 15.0),
    "TopMetal2": (0.0, 0.0, 16.0),
}
CUT_LIMITS = {"Cont": 0.3, "Via1": 0.4, "Via2": 0.4, "Via3": 0.4, "Via4": 0.4, "TopVia1": 1.4, "TopVia2": 10.0}


def wire_limit(layer, width):
    narrow, fixed, per_um = WIRE_LIMITS[layer]
    return fixed if width <= narrow else per_um * width
