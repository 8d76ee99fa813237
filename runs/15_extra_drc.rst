======================================
Run 15: DRC with the kit's extra rules
======================================

The kit's extra DRC rules had never run on this chip, because a sign-off run
at the release bars leaves them out above 10,000 cells and every configuration
of the project did the same. Run ``eco_extra_drc`` ran the sign-off DRC check
once with them on the GDS of release 1.1::

    signoff run signoff/hre_chip_eco.toml -j 4 -D rules=extra -D layout=build/eco_snapshot_drc \
        --only drc --out build/signoff/eco_extra_drc

The GDS and DEF were copies of those that ``make eco`` wrote from commit
3048235, whose ECO script and layout are those of the closing runs of release
1.1 (sha256 of the GDS 520e9011..., of the DEF adc54320...). The check took
31.5 minutes of wall time and 75 minutes of processor time. Its report::

    PASS  drc          3 of 3 items passed, 1892 s
        pass gds/wires: 0 shapes of the database are missing from the GDS
        pass gds/cells: 0 cells differ between the GDS and the database
        pass deck: ran 863 KLayout rules, density
        note: not counted: 805 markers inside black boxes, where a bond pad
              meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5,
              Pad.fR_TM1, Pad.fR_TM2)

The main rules alone are 591 (run record 13), so the extra rules added 272,
and none of them found a marker in the design. The 805 markers where a bond pad
meets its I/O cell are those of every run, inside the kit's cells, which the
check reads as black boxes and does not count. The inside of the SRAM macros
and of the pad cells was not checked, by the extra rules or by the main ones.
