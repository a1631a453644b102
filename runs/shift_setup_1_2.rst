Shift-mode output setup on release 1.2
======================================

In ``shift`` the worst setup path at SS runs from ``presetn`` to ``apb_prdata``. With ``test_mode`` set, ``presetn`` passes the bypass multiplexer of the APB reset synchronizer and becomes the APB domain's reset, which holds ``apb_pready`` low, and every ``apb_prdata`` bit is ``read_q`` gated by ``apb_pready``. Both ports have a budget of 2 ns against ``pclk`` at the 5 ns scan period, so the path has 980 ps after the 20 ps of uncertainty. Sign-off read +472.8 ps on release 1.1 and +285.1 ps on release 1.2, 187.7 ps less.

The path lost its slack in the reset path. On release 1.2 the placer put the APB reset synchronizer, its bypass multiplexer and the ready logic at x = 65 um, against 29 um on release 1.1, while ``presetn`` and ``apb_prdata`` stay on the west edge. The ``presetn`` trunk then needs three buffers instead of one, and the heavier nets behind it slow the multiplexer, together 180 ps of the 186 ps that our timer gives. 34 ps of that is the routed repair's hold fix at the synchronizer's clears, which share the trunk with the path (below).

How the two layouts were timed
------------------------------

No build of release 1.1 was kept, so its flow (commit 1a0f5a1) was run from synthesis to the final stage in a worktree with a build folder of its own, on 4 threads (8 minutes in all). It gave the figures of the release 1.1 record: routed setup +8.4 ps at SS, hold +10.1 ps at FF and 22,606 um2 of flow cell area. Release 1.2 is the build of commit 4e9f6e9.

One script timed both final databases in the router's timer: the SS libraries, ``constraints/reproject_shift.sdc`` with the derates it reads (both files are the same in the two commits), the final stage's SPEF and propagated clocks. It reports the path to each ``apb_prdata`` bit and the worst path in full. It reads +433.0 ps on release 1.1 and +246.6 ps on release 1.2, 186.4 ps apart. Both figures are about 39 ps under sign-off's. Of that, 25 ps lies in the clock: our timer takes the capture clock at the reference register 25.4 ps earlier than the launch clock, where sign-off's report has the two equal. The rest comes from the parasitics, since sign-off extracts its own. The difference between the layouts does not depend on either.

The worst path of release 1.2 (``apb_prdata[6]``, ``presetn`` rising):

.. code-block:: text

      1    0.9   11.8    1.5 2146.2 ^ presetn (in)
      1    3.1   21.4   29.4 2175.8 ^ rebuffer1481/Y (BUFx3_ASAP7_75t_R)
      1    2.6   63.2   53.1 2229.7 ^ load_slew483767/Y (HB1xp67_ASAP7_75t_R)
      5    7.2   60.5   64.2 2294.6 ^ load_slew106638/Y (BUFx2_ASAP7_75t_R)
      1    0.5   31.8   32.3 2330.1 v _135064_/Y (INVxp33_ASAP7_75t_R)
      1    1.6   23.0   60.0 2390.1 v _135201_/Y (OA222x2_ASAP7_75t_R)
     13   12.2   96.6   49.5 2439.9 ^ _135202_/Y (INVx2_ASAP7_75t_R)
     15   22.9   79.2   93.4 2573.1 v _135203_/Y (OR2x4_ASAP7_75t_R)
      1   14.1  157.0   96.7 2765.4 ^ _166368_/Y (NOR2x1p5_ASAP7_75t_R)
                             246.6   slack (MET)

and of release 1.1 (``apb_prdata[12]``, ``presetn`` falling):

.. code-block:: text

      1    1.3   14.0    2.1 2135.1 v presetn (in)
      3    6.2   15.9   23.8 2159.1 v input15116/Y (BUFx6f_ASAP7_75t_L)
      1    0.6   25.7   18.5 2180.2 ^ rebuffer45414/Y (INVxp33_ASAP7_75t_L)
      1    1.3   21.5   46.9 2227.1 ^ _159301_/Y (OA222x2_ASAP7_75t_L)
     11    6.3   30.9   21.1 2248.3 v _159302_/Y (INVx2_ASAP7_75t_L)
     15   15.6  125.2   92.0 2377.0 ^ _189887_/Y (OR2x2_ASAP7_75t_R)
      1    6.6  122.4   98.5 2580.7 v _209401_/Y (NOR2xp67_ASAP7_75t_R)
                             433.0   slack (MET)

The columns are fanout, load (fF), slew, delay and arrival (ps).

Stage by stage
--------------

Each part of the worst path, with the wire into its cells. The clock row is the capture clock less the launch clock at the reference register of the SDC's port budgets.

================================================  ===========  ===========  ======
Part of the path                                  Release 1.1  Release 1.2  Change
================================================  ===========  ===========  ======
Clock, capture less launch                        -23.6        -25.4        -1.8
Launch, input delay and port                      2002.1       2001.5       +0.6
Reset trunk, port to the multiplexer's inverter   26.6         151.6        -125.0
Bypass multiplexer and reset driver               86.6         142.1        -55.5
Ready gate (``apb_pready`` low)                   128.7        133.2        -4.5
AND gating of ``apb_prdata`` with ``apb_pready``  203.7        192.3        +11.4
Output buffer                                     75.7         87.4         -11.7
Slack                                             433.0        246.6        -186.4
================================================  ===========  ===========  ======

Delays are in ps, and the change column gives the effect on slack (its sum is 0.1 ps off the slack by rounding). Wire delay on the whole path is 10.9 ps on release 1.1 and 21.6 ps on release 1.2, so the wire itself accounts for 10.7 ps and the cells for the rest.

- **Reset trunk.** ``presetn`` enters at (0.0, 59.6) um and the synchronizer's cells stand around (64.7, 55.2) um, 52 um further east than on release 1.1 (12.8 um). Repair spans the 62 um with three buffers, 146.7 ps of cell delay, where release 1.1 had the port buffer alone (23.8 ps). The routed repair then resized ``load_slew483767`` from BUFx3 to HB1xp67 (``detailed_route/changes.txt``), because the synchronizer's clears hang on the same net as the multiplexer's inverters. In the flow's judgement of that repair, the worst ``shift_ss`` setup fell from +281.0 to +247.1 ps while the worst ``shift_ff`` hold rose from +0.2 to +9.6 ps. With BUFx3 put back on the final database, the path reads +280.4 ps at SS and the clears' removal at FF falls from 21.6 to 10.6 ps. On release 1.1 the two hold buffers of the clears stood on a branch of their own (``hold93253``, ``hold84247``) and did not touch the path.
- **Bypass multiplexer and reset driver.** The slow trunk gives the inverter in front of the multiplexer a 61 ps slew instead of 17 ps, and the reset driver ``_135202_`` loads 12.2 fF instead of 6.3 fF: 49.5 against 21.1 ps.
- **Output.** The gating NOR gates stand at x = 65 um and the ``apb_prdata`` pins on the west edge, so each NOR drives 60 um of wire to its output buffer (14.1 fF) where release 1.1 drove 28 um (6.6 fF). Repair gave it a NOR2x1p5 instead of a NOR2xp67, which keeps the gate as fast as before, but the output buffer sees a 159 ps slew and takes 11.7 ps more with its wire.

From ``presetn`` to the multiplexer and from the NOR gate back to its pin, the path spans about 137 um on release 1.2 and 61 um on release 1.1.

Not checked
-----------

- Why the placer moved the APB domain east was not analysed. Between the two layouts the outline and the bank order changed, and the centre of the ``u_apb_registers`` registers moved from (66.6, 48.0) to (87.2, 50.8) um.
- No fix was tried in the flow. The resize alone is worth 33.8 ps in the trial above, and keeping the synchronizer near ``presetn`` was not tried. The path meets with +285.1 ps at sign-off.
- Our script's figures were not matched to sign-off's in absolute terms (see above), and only the SS corner was compared.
