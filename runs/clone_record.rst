Clone record
============

Registers that fan out to every pipeline stage of both lanes are cloned by region. To measure what each clone group buys, we folded every group back into its first copy on the scan-stage database (``CLONE_MODE=merge`` of ``scripts/clone_record.tcl``: the loads of each copy move to the first copy, and the copy is removed), placed that database with the same scripts and settings, and read the worst setup slack of the paths that start at the group's registers in both placements. Both runs are at SS with OCV and 20 ps of uncertainty, ideal clocks and placement wires, on the RTL of commit "Spread the orientation over stages 9 to 11".

Commands::

    CLONE_MODE=merge FLOW_DIR=build/clone ... scripts/clone_record.tcl     # fold the clones
    FLOW_DIR=build/clone ... flow/global_place.tcl flow/place.tcl          # place without them
    CLONE_REPORT=... scripts/clone_record.tcl                             # slack per group, both placements

=================  ===============================================================  ======  ============  ===========
Group              Registers (copies)                                               Bits    Slack before  Slack after
=================  ===============================================================  ======  ============  ===========
stall              ``u_bank_arbiter.stall_pair_q``, ``stall_lane0_q``,              1       -40.8 ps      +16.9 ps
                   ``stall_lane1_q``, ``stall_tags_q``, ``stall_select_q`` (5)
orientation        ``rot_lane0_q``, ``rot_lane1_q`` (2)                              162     +353.8 ps     +359.1 ps
phase step x       ``step_x_lane0_q``, ``step_x_lane1_q`` (2)                        24      -25.4 ps      +6.0 ps
phase start x      ``start_x_lane0_q``, ``start_x_lane1_q`` (2)                      24      -20.5 ps      +15.3 ps
phase step y       ``step_y_lane0_q``, ``step_y_lane1_q`` (2)                        24      -36.5 ps      +6.4 ps
phase start y      ``start_y_lane0_q``, ``start_y_lane1_q`` (2)                      24      -13.0 ps      +12.5 ps
face size          ``in_face_size_lane0_q``, ``in_face_size_lane1_q`` (2)            13      -32.9 ps      +2.0 ps
level select       ``u_footprint.gen_lane[0].level_23``,                             1       +63.9 ps      +88.1 ps
                   ``gen_lane[1].level_23`` (2)
=================  ===============================================================  ======  ============  ===========

Placed WNS was -60.9 ps without the clones (TNS -43,660 ps) and -8.2 ps with them (TNS -190 ps). The stall register, whose copies drive the gate enables of the walker, each lane's arithmetic and the tag stages, gains 58 ps. The phase and face-size copies feed the first multiply of each lane and gain 30 to 35 ps.

The orientation coefficients gain little at the top, because each ray generator registers its own copy of them (``rot_copy``) next to its multipliers, and that local copy is the one that fans out to the products. The level select is not critical in either placement. Both stay cloned, as the specification asks, and the record is to be read again after the clock tree and routing.
