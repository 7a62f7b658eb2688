# ============================================================================
# wire_rc.tcl  Wire and via parasitics fitted to sign-off extraction
# ============================================================================
# The values were fitted in Run 7. Parasitic Correlation, on run 6's routed
# wires against the sign-off extraction of the slow corner (maximum RC).
# set_wire_models scales the capacitance to the other corners.

# ----------------------------------------------------------------------------
# Routing layers, kohm/um and pF/um
# ----------------------------------------------------------------------------
# Metal1 carries no routed wire. Its capacitance is kept small and positive,
# and its resistance is the LEF sheet resistance at minimum width.
set wire_layers {
    Metal1   8.43750E-04   1.00000E-10
    Metal2   4.45777E-04   1.75077E-04
    Metal3   4.43309E-04   2.05088E-04
    Metal4   4.41355E-04   2.25015E-04
    Metal5   4.41577E-04   2.23825E-04
}

# ----------------------------------------------------------------------------
# Wire without a layer, weighted by the routed layer mix
# ----------------------------------------------------------------------------
# The resistance includes the routed cuts per micron of wire, because the
# placement estimate has no vias and the cuts carry most of a net's resistance.
set wire_kinds {
    signal   1.70494E-03   2.08996E-04
    clock    2.55343E-03   1.94852E-04
}

# ----------------------------------------------------------------------------
# Cuts, kohm per cut, as in the technology LEF
# ----------------------------------------------------------------------------
set wire_cuts {
    Cont      2.20E-02
    Via1      2.00E-02
    Via2      2.00E-02
    Via3      2.00E-02
    Via4      2.00E-02
    TopVia1   4.00E-03
    TopVia2   2.20E-03
}
