Run 131: reset bypass kept as cells
===================================

The crossing check of run 129 failed in the functional mode, although its
case analysis holds test_mode low::

  OPEN  crossings    core_rst_n reaches g_ingress[0].u_ingress.u_head_gate.u_cell.ENA, which is no flip-flop, ...

The path was traced in the synthesized top of commit 61718ec, and the fix
is commit ef84785. Synthesis had merged the bypass mux of u_core_reset_sync
with its inverters into one OA222x2, whose output is the inverted
synchronized reset:

.. table:: Path from core_rst_n to one clock-gate enable, test_mode = 0

   ============ =================== ====== =====================================
   instance     cell                pin    value or function at test_mode = 0
   ============ =================== ====== =====================================
   _046218_     INVx1_ASAP7_75t_L   A      not core_rst_n
   _046219_     OA222x2_ASAP7_75t_L C1     (1) and (stable_n) and
                                           (not core_rst_n or stable_n)
   _046220_     INVx1_ASAP7_75t_L   A      synchronized reset
   _046221_     INVx8_ASAP7_75t_L   A      fanout tree
   _046227_     INVx8_ASAP7_75t_L   A      fanout tree
   _046326_     AND2x2_ASAP7_75t_L  A      rst_n and not head_load
   _046327_     INVx2_ASAP7_75t_L   A      head_load or not rst_n
   u_cell       ICGx1_ASAP7_75t_R   ENA
   ============ =================== ====== =====================================

The OA222's first term (not test_mode or not core_rst_n) is 1 and blocks pin
A2, but its third term (C1, C2) is the consensus term of the mux, which no
constant input blocks. It changes no value, yet the raw reset keeps a
structural path to every enable that ORs in the reset. The timer agrees: with
the functional SDC, report_checks -from core_rst_n -through the ENA pin
reports the path through C1, 348.5 ps of arrival against the 1,176 ps bound.

Fix: amo_reset_sync instantiates its bypass as an AO22x2 and an INVx1 on
test_mode, both under dont_touch, so that test_mode = 0 blocks rst_in_n at
pin A1 of one cell. The layout swapped equal pins, buffered the nets and
changed the inverter's threshold voltage, but kept both cells.

.. table:: Before and after

   ========================================== ======================== ====================
   figure                                     before (commit 61718ec)  after
   ========================================== ======================== ====================
   timer paths core_rst_n to the ENA, func    1 (through OA222 C1)     none
   crossings, functional mode                 open (run 129)           pass, 5 of 5 items
   core_rst_n reaches                         meta and clock-gate      u_core_reset_sync.meta
                                              enables
   synthesized cells, top                     41,470                   41,670
   synthesis worst slack                      37.2 ps                  75.3 ps
   ========================================== ======================== ====================

Checks run on this change, at two threads: `make gds-top` from the new
netlist, `signoff run signoff/hibbing_amo.toml --only crossings` on its final
DEF (pass), `--only design,bench` (14 of 14 items each), `make equiv-top`
(equivalent in functional mode; a copy whose bypass takes core_rst_n in place
of the synchronizer's output fails it), `make xcheck` (pass) and `--only
structure,gatesim` (7 of 7 and 20 of 20 items). The slice is unchanged.
Timing, electrical, DRC and LVS of the new top layout were not run.
