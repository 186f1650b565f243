handoff-01: the top's views, the scan description and the hand-off folders
==========================================================================

The hand-off package was written once from copies of top-12's final
database (``6_final.odb``, ``6_final.spef``, ``6_final.gds``) and of
rail-09's (with its views), by the recipe steps that ``make -n handoff``
prints, with ``TOP_BUILD``, ``RAIL_BUILD`` and ``HANDOFF`` pointing at the
copies. No layout stage ran. OpenROAD had four threads a session, and other
sessions shared the machine.

Top views
---------

Each corner's view (``flow/common/abstract.tcl``) read the routed top, its
SPEF, the kit and the SRAMs at that corner, the partition's view of the
same corner, and the functional constraints without their two
``set_driving_cell`` lines::

   view_SS   157 s   rmu_top_SS.lib (0.63 V, 100 C), rmu_top.lef      (SS and TT side by side)
   view_TT   142 s   rmu_top_TT.lib (0.70 V, 25 C)
   view_FF   138 s   rmu_top_FF.lib (0.77 V, 0 C)

The clock-to-output arc of ``cmpl_valid`` at the smallest load reads
821.6 ps at SS, 608.5 ps at TT and 488.9 ps at FF, so no corner took
another's delays. The LEF abstract has the 1,743 signal pins on M5 along
the south edge and the supply pins on the grid. The logs hold no warning.

The partition's views were written again the same way on a second copy of
rail-09's database, in 17 s (SS), 17 s (TT) and 16 s (FF), and came out the
same as the views that top-12 was built against.

Parasitics
----------

The final stage extracts once with ``rcx_patterns.rules``, the kit's only
rules. Sign-off extracts again from the same database and writes
``parasitics/SS.spef``, ``TT.spef`` and ``FF.spef``. For top-12 and for
rail-09 the three sign-off files and the flow's ``6_final.spef`` are the
same byte for byte after the header's date line. The hand-off therefore
copies the flow's SPEF once for each corner.

Scan description
----------------

``scripts/scan/chains.tcl`` walked every chain back from its scan output
on each final database (2 s for the partition, 16 s for the top)::

   rmu_rail  chain 0: scan_in[0] to scan_out[0], rx_clk, 1969 flops, 0 lockup latches
             chain 1: scan_in[1] to scan_out[1], core_clk, 2415 flops, 0 lockup latches
   rmu_top   chains 2r: rail<r>_rx_clk, 1969 flops each (through u_rail<r>)
             chains 2r+1: core_clk, 2415 flops each (through u_rail<r>)
             chain 16: scan_in[16] to scan_out[16], core_clk, 13152 flops, 0 lockup latches
             chain 17: scan_in[17] to scan_out[17], cfg_clk, 141 flops, 0 lockup latches

The order of every chain is the same as in the stitching report of each
level (``reports/scan_chains.txt``).

``make scan-chains-selftest`` (its recipe, on the copies) damaged the
partition four ways and the top once, and the script refused each (24 s)::

   case clock_change_without_latch
     FAIL chain 1: u_desc_check.seq_expected\[5\]$_DFFE_PP_ on core_clk follows
          u_crossing.rx_request_n$_SDFFE_PN0N_ on rx_clk with no lockup latch
     FAIL chain 1: u_crossing.rx_request_n$_SDFFE_PN0N_ is reached twice, after chain 0
   case flop_left_out
     FAIL 1 scan flops are on no chain, among them u_counters.descriptors_low\[0\]$_SDFFE_PP0P_
   case si_from_logic
     FAIL chain 1: rel_valid_in$_SDFF_PN0_/SI is driven by _16760_/Y (AND2x2_ASAP7_75t_SL),
          not by a flop or a port
     FAIL 1042 scan flops are on no chain, among them rsp_data_in\[0\]$_DFF_P_
   case si_own_output
     FAIL chain 1: rel_data_in\[0\]$_DFF_P_ is reached twice, after chain 1
     FAIL 1049 scan flops are on no chain, among them rel_valid_in$_SDFF_PN0_
   case top_partition_inputs_swapped
     FAIL chain 0: u_rail0/scan_in[0] is driven from scan_in[1], not from scan_in[0]
     FAIL chain 1: u_rail0/scan_in[1] is driven from scan_in[0], not from scan_in[1]
   5 caught, 0 not caught

The first trial counted all four as caught while the cases themselves had
stopped on an unknown command, since they were sourced before the script's
procedures. The cases now run after them, and the self-test counts a case
only when the script ends on its own ``FAIL:`` verdict. With a case that
damages nothing, the self-test reports ``0 caught, 1 not caught`` and
fails.

Hand-off folders
----------------

The copy step wrote 14 files for the partition and 15 for the top in about
a second. Each level's ``grid.def`` was read back into OpenROAD with the
kit's technology LEF: VDD and VSS are special nets with 6,912 and 6,959
shapes in the partition and 79,238 and 81,728 at the top.
