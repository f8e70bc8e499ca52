Bank size and HOLD_DEPTH
========================

The bank was first synthesized at the planned HOLD_DEPTH of 16 with ``flow/scripts/synth.tcl`` (RVT, SS). The count is well above the plan's 24,000 cells, because the per-line state of 256 lines (flags, slot numbers and their update logic) alone is about 24,000 cells.

============================ ============= ============= =========
Module                       HOLD_DEPTH 16 HOLD_DEPTH 8  Change
============================ ============= ============= =========
``hsp_line_state``           24,352        24,426        +74
``hsp_tag_pipe``             3,097         3,113         +16
``hsp_hold_queue``           2,394         1,190         -1,204
``hsp_data_array``           1,045         1,045         0
``hsp_bank`` own logic       3,721         3,721         0
flat total                   33,198        31,983        -1,215
flops                        7,672         7,388         -284
clock gates                  31            23            -8
cell area (um2)              4,602         4,422.5       -180
============================ ============= ============= =========

The module rows come from a mapping with the hierarchy kept; the totals are the flat netlist that the flow uses. HOLD_DEPTH only moves the hold queue, so 8, the smallest accepted value, brings the bank nearest the plan. It was set in the RTL, and the bank is now built at 8. Both counts are within the bank's ceiling of 48,000.
