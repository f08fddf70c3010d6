# layers of the metal-only change: signals on M2 to M4, vias V1 to V3
export ECO_BOTTOM_LAYER = M2
export ECO_TOP_LAYER = M4
ECO_WIRE_LAYERS := M2,M3,M4
ECO_VIAS := VIA12,VIA23,VIA34
