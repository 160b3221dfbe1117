# Lost via definitions
# Deleting the via5_6 definitions leaves the power grid's met4 to met5 vias undefined, as when the
# reader misses the LEF that holds a DEF's vias.
/^VIAS [0-9]* ;/,/^END VIAS/{
    /^ *- via5_6_/d
}
