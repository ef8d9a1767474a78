Run 133: hand-off views of both steppings
=========================================

The layouts of both levels and both steppings were built on commit 61718ec
with two threads (``make gds-slice views-slice``, ``make gds-top``, then
``make eco-slice gds-eco-slice views-eco-slice eco-top gds-eco-top``), and
``make handoff`` of commit fb43ae3 wrote the views from them. The base
layouts repeat runs 016 and 128: the slice's hold buffers take 2.61% of its
cell area and the top's 5.50%, and the top's cells and Vt shares are those of
run 128. The figures of the second stepping below are the first record of
the ECO stages.

Views
-----

``make handoff`` took 9 min 51 s on the built layouts and wrote 48 files in
four folders. Every folder passes the view check::

  hibbing_amo: die 505.872 x 542.160 um (polygon), 2847 inputs, 3447 outputs, 0 inouts on M4 M5 M6 M7, supplies VDD VSS
  hibbing_amo_slow.lib: 6294 pins, 12526 arcs
  hibbing_amo_slow.spef: 6294 ports, 110939 nets
  GDS extent 0.000 0.000 505.872 542.160
  views of hibbing_amo: PASS

The first abstract of the top blocked every layer over the die's bounding
box, notch included, and the check failed on it (``LEF obstructions reach
outside the die outline on Active Gate ... M9``). The abstract script now
writes the two slabs of the L in place of each such rectangle. The GDS keeps
its die-area marker (235/0) as the bounding box, which the check leaves out.
The slow, typical and fast models differ as they should, for example
fab0_rsp_valid at 700.9, 529.9 and 435.7 ps clock-to-output. The three SPEF
files of each folder are identical, because the kit has one set of
extraction rules.

Port timing against sign-off
----------------------------

``signoff run signoff/amo_slice.toml --only slack -j 1`` passed 36 of 36
items (setup +38.0 ps, hold +8.4 ps, as in run 016) in 20 minutes.
``signoff run signoff/hibbing_amo.toml --only slack -j 2 --out build/so_slack``
passed 36 of 36 items (setup +21.4 ps at SS, hold +7.6 ps at FF, as in
run 129) in 72 minutes. The view check then compared the setup slack that
each slow model implies at its ports with sign-off's at SS in the
functional mode.

.. table:: Slow model minus sign-off, setup slack at the ports

   ============================ ========= ====================== ======================
   level and ports              ports     range (ps)             mean (ps)
   ============================ ========= ====================== ======================
   slice outputs                633       -7.6 to +24.1          +5.4
   slice inputs                 587       -283.8 to +28.7
   top fabric outputs           540       -11.7 to +3.6          -5.7
   top memory outputs           2,856     +11.0 to +100.0        +34.4
   top register port outputs    34        +65.3 to +102.7        +80.9
   top scan outputs             9         +33.2 to +49.3         +39.6
   top inputs                   2,801     -313.9 to +55.4
   ============================ ========= ====================== ======================

An input's figure compares the model's worst path from the port with the
path that sign-off reports as the worst at some register, so only a positive
difference is a fault there. The bar of 30 ps (2.6% of the period) was set
from the slice's figures. The slice passes it, and the top does not
(``make check-views-timing``).

A trial that wrote the top's slow model from the SDC without its derates
gave the same clock-to-output arcs to the picosecond (1030.1 ps at
mem5_wr_data[219]) and changed the setup arcs (82.0 to 51.6 ps at
mem5_ret_data[110]), so the clock-to-output arcs carry no derate. That
explains part of the memory outputs' gap, whose paths run through the
slices' arcs, which sign-off derates by 10%. The rest lies on the bus
repeater chains, where sign-off's own extraction finds the transitions that
signoff/pending lists. With the model's clock-to-output arcs scaled by
1.10, no output's slack is more than 26.3 ps above sign-off's (register port
outputs, -11.4 to +26.3 ps, memory outputs -93.6 to +4.0 ps), which the
integration notes take as the derate to apply. The miss is listed as
top_view_port_timing.

Second stepping
---------------

.. table:: ECO of each level, second stepping's constraints

   ============================== ============== ============== ============== ==============
   figure                         slice before   slice after    top before     top after
   ============================== ============== ============== ============== ==============
   setup WNS at SS                +30.5 ps       +30.4 ps       +11.6 ps       -0.4 ps
   hold WNS at FF                 +2.6 ps        +9.0 ps        +2.9 ps        +6.9 ps
   pins over 80 ps transition     114            4              8,463          8,099
   hold buffers, share of area    2.61%          3.33%          5.50%          6.65%
   cells added                                   760                           3,069
   cells resized                                 367                           1,024
   base cells moved                              0                             426 (0.41%)
   router markers                                0                             0
   ============================== ============== ============== ============== ==============

The figures before the ECO are the ECO script's first timing of the base
database. Slack after it comes from the final stage report, transitions from
the script's last count. The top's skew across the hierarchy is 69.1 ps at
SS after the ECO (``scripts/skew.py``). The added cells are BUFx2 to BUFx8,
and most resized cells are BUFx2 raised to BUFx4 or moved to another Vt.

The top's second stepping misses setup at SS by 0.4 ps in the flow's report,
on the functional paths that the transition repair lengthened, and keeps
most of the first stepping's transition misses. Its whole sign-off was not
run here.

Not run
-------

``make THREADS=2 handoff`` on a clean clone of fb43ae3 built every level
and ECO and wrote the same 48 files in 1 h 4 min, with a peak of 6.1 GB.
Every folder passed its check, the ECOs changed the same cells, and the
netlists, abstracts and models compared equal byte for byte with those
above.

No whole sign-off, no equivalence proof of either ECO and no scan shift or
flat timing of the second stepping were run. Hold at the ports was not
compared with sign-off, and the second stepping's models were compared with
no sign-off run.
