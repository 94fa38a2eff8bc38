repeat-1: the flow twice, synthesis to placement
================================================

release-1 built a layout other than route-7's from the same commit: the
macro step removed the tie cells that it replaces in the order of their
handles, whose text is an address that changes from run to run, so the
database's objects came out in another order and global placement went
its own way. Commit 9f4863d removes them in the order of their names.

What ran: ``make -f flow/Makefile place`` twice, one run after the other,
in two fresh variants (detA, detB) of an empty results folder, at commit
c945b5a (the fix merged after v1.0), 12 threads; about 12 minutes each.
Then the SHA-1 of each stage's result, as the script printed it::

    1_2_yosys.v aae78be08a3a aae78be08a3a same
    2_1_floorplan.odb 9aa001bdda44 9aa001bdda44 same
    2_2_floorplan_macro.odb 8ebe3619b10e 8ebe3619b10e same
    2_floorplan.odb 1acdf3333ac1 1acdf3333ac1 same
    3_3_place_gp.odb 3284f9aca73f 3284f9aca73f same
    3_4_place_resized.odb 06024508a939 06024508a939 same
    3_5_place_dp.odb d918ea9147da d918ea9147da same
    3_place.odb d918ea9147da d918ea9147da same

Every stage to the placed database repeats byte for byte. Before the fix,
two runs of the macro step alone from one floorplan database gave two
different files. Not run twice here: the clock tree stage and its hold
passes, and the ECO (whose part of the fix has not run yet). repro-1
showed global and detailed routing repeating from one clock tree
database.
