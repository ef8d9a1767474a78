Run 002: first synthesis of the slice RTL
=========================================

The slice RTL was synthesized at full size (TABLE_DEPTH = 32,
MERGE_SLOTS = 8) as soon as every unit elaborated. It comes to 36,014 cells,
10,738 of them flip-flops, against the plan's 26,000, so it is 39% over::

  cells 36014
  registers 10738
  area 7687.806
  [FLOW-040] the clock of 1176 ps is missed by 71 ps, by an estimate of the layout
  [FLOW-046] the latest path runs from u_ingress.in_sector[13]$_DFF_P_/QN to req_ready

A second synthesis that keeps the hierarchy counts the units. The conflict
table alone is 30% of the slice, and the flip-flops of the merge registers,
operand queue and response queue take most of the rest.

.. table:: Cells by unit, hierarchy kept

   ===================== ======== ============ ===================================
   unit                  cells    area (um2)   note
   ===================== ======== ============ ===================================
   amo_conflict_table    11,308   1,576        32 entries, all compared per cycle
   amo_merge_regs        6,961    1,239        8 x 256-bit sectors and masks
   amo_operand_queue     4,064    820          per-operand metadata in flops
   amo_alu               3,623    398
   amo_response          3,251    703          1,536 data bits in flops
   amo_writeback         2,737    377
   amo_mem_read          2,589    372
   amo_scheduler         2,280    269
   amo_ingress           652      109
   amo_staging_buffer    304      34
   slice top             55       5
   total                 38,044   7,792        macros included in the area
   ===================== ======== ============ ===================================

The same RTL at TABLE_DEPTH = 24, the smallest depth accepted, gives 31,299
cells, 9,906 of them flip-flops, so 24 is the depth nearest to the plan's
size. It is still 20% over, because most of the excess lies outside the
table. The RTL is left at 32 and the figure is reported to the RTL owners.

.. table:: Flat cell count by depth

   ============== ======== ========== =========== ==================
   TABLE_DEPTH    cells    flops      area (um2)  against 26,000
   ============== ======== ========== =========== ==================
   32             36,014   10,738     7,688       +39%
   24             31,299   9,906      7,053       +20%
   ============== ======== ========== =========== ==================

The count at depth 24 was taken from an RTL a few minutes older than the one
at depth 32, while the RTL was still changing. The flat count is lower than
the kept one because synthesis merges logic across the unit borders.
