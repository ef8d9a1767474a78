Run 007: clean rebuild and the operand queue's write address
============================================================

The slice was rebuilt from empty build folders with the RTL of the time,
which now has 213 instantiated clock gates, through placement, the placement
check, equivalence, views and the picture, in one make call::

  make place-slice check-slice equiv-slice views-slice picture-slice

::

  cells 36871
  registers 11145
  slice floorplan: cells 6823.4 um2, macros 1872.6 um2, core 114.912 x 142.830 um, die 117.072 x 144.990 um
  corner slow: setup wns 48.0 tns 0.0, hold wns 17.9 tns 0.0
  corner fast: setup wns 310.3 tns 0.0, hold wns -10.6 tns -1021.4
  vt share: 45269 cells (L 16425, R 25874, SL 2970), SLVT 6.6% against 28.0%
  placement check: 8 macros, 0 faults
  equivalence of amo_slice: exit 0

The worst path now ends at the operand-queue macros' write address. The free
slot is found by a chain of AND gates over the 64 free bits, 14 gates deep,
and the result drives four macros' waddr_in without a register::

  u_operand_queue.free_slots[10]$_SDFFE_PP1P_/QN      77.7
  ... AND4, AND5, AND2, AND3, AND5, AND3 x 5, AND4 x 2 ...
  u_operand_queue.u_oq_ram0.u_macro/waddr_in[4]     1043.0   slack 48.0

The macro's setup time is 50 ps, and its clock pin will be hung on the
register tree slightly early to save hold buffers, which takes the same
amount from this path. The path is reported to the RTL owners of
amo_operand_queue, with a tree search or a registered next free slot as the
remedy. The next paths end at u_mem_read.rd_addr (68 ps) and at the conflict
table's byte masks, u_table.g_entry[*].mask (74 ps).

The same RTL at TABLE_DEPTH = 24 synthesizes to 33,129 cells (10,289
flip-flops), 27% over the plan's 26,000 against 42% at depth 32, so 24 is
still the nearest accepted depth.

.. table:: Cells by unit of this RTL, hierarchy kept

   ===================== ======== ============
   unit                  cells    area (um2)
   ===================== ======== ============
   amo_conflict_table    11,289   1,566
   amo_merge_regs        6,753    1,225
   amo_operand_queue     3,985    813
   amo_alu               3,687    403
   amo_response          3,252    703
   amo_writeback         2,867    393
   amo_mem_read          2,587    374
   amo_scheduler         2,279    266
   amo_ingress           1,595    251
   amo_staging_buffer    302      34
   slice top             69       5
   total                 38,886   7,923
   ===================== ======== ============

A synthesis with inferred clock gating (ICGx1_ASAP7_75t_L, gated only where
it pays) put in no gate, because the RTL's own gates already cover the
registers with enables::

  [SEQ-011] no clock gates: none can be placed, or they would cost more than they save

.. table:: Before and after

   ================================ ============== ==============
   figure                           run 003        run 007
   ================================ ============== ==============
   flip-flops                       10,738         11,145
   setup WNS at SS (ps)             +50.4          +48.0
   hold WNS at FF (ps)              -9.9           -10.6
   standard cells placed            44,226         45,269
   die height (um)                  142.830        144.990
   SLVT share                       6.8%           6.6%
   ================================ ============== ==============

Clocks are still ideal. The early sign-off run of this database was not
repeated with the project's configuration, which still lacks the slice's
port entries (run 004).
