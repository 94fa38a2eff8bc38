drc-1: the kit's extra DRC rules on signoff-13a's layout
========================================================

Sign-off runs the kit's main rules only, because over 5 mm2 the extra rules
had not finished after 90 minutes in signoff-1 (``[decks] extra_rules =
false``). We ran them once on the layout that signoff-13 judges, the ECO
result of 13a, with the sign-off command's drc check alone. The configuration
is signoff/epk.toml with ``extra_rules = true`` and ``patience = 8`` (``make
drc-extra`` writes the same file to build/ and runs it), in a clone at
1934106 whose build folder was 13a's::

    signoff run signoff/epk_extra.toml --only drc -D variant=eco -j 12

It passed in 59 minutes (3,558 s of drc), with 862 KLayout rules against the
590 of the main rules, and no marker in any of the nine rule databases
(drc-1/drc_extra.txt)::

    PASS  drc          3 of 3 items passed, 3558 s
            note: black boxes, not checked inside: RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
            note: density was not checked

.. table:: DRC of signoff-13a's layout

   ===============  ===========  =========  =======
   run              rules        markers    time
   ===============  ===========  =========  =======
   13a (sign-off)   590 (main)   0          700 s
   drc-1            862 (extra)  0          3,558 s
   ===============  ===========  =========  =======

Density was not checked in either. The block carries no metal fill, which the
integration notes leave to the chip, and the SRAMs are black boxes. The extra rules
stay out of the release run, which the sign-off command allows above 10,000
cells, so a later layout has them only when ``make drc-extra`` is run on it.
