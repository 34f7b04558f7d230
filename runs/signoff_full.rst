Full sign-off of the first routed block
=======================================

``signoff run signoff/varde_hlr.toml --out build/signoff/full`` on route 4 of
``clock_route.rst``: the synthesized netlist, the final database and the GDS of
``make gds`` at merge queue depth 4. Every group ran; the DRC deck with the extra rules
was still running when this record was written, so its result is not here.

Verdict by check
----------------

=========== ====== ============================================================================
check       result figure
=========== ====== ============================================================================
lock        PASS
design      PASS
size        PASS
structure   FAIL   3 constant outputs (``apb_rdata[28]``, ``[29]``, ``[31]``) and 17 unread
                   inputs (``apb_prot[2:0]``, ``apb_wdata[11]`` and 13 more) not listed
bench       PASS   16 of 16
crossings   FAIL   105 crossings with no ``[[crossing]]`` entry: the two reset synchronizers,
                   the ``u_cdc`` handshakes and their held settings
coverage    PASS   lines 99.7%, branches 99.1%
antenna     PASS   no net or pin violation
placement   PASS
equiv       PASS   with ``scan_en`` at 0
electrical  FAIL   slow corner: 15 macro input slews over 0.595 ns (worst
                   ``u_st1.u_macro/A_DIN[45]``, 0.737 ns), 24 loads over 300 fF (worst
                   ``place22487/X``, 361 fF), one clock buffer driving 16
                   (``clkbuf_0_u_p2_fill.head_clk``); typical and fast corners the same
                   kinds, fewer
parasitics  PASS
slack       FAIL   setup, func, slow corner: -0.192 ns, 39 of 12,974 endpoints, -1.769 ns in
                   all, ``u_merge.s1_state[2]`` to ``u_merge.s1_value[17]``
corners     PASS   the kit's RC rules are nominal only: max and min RC are its capacitance
                   times 1.12 and 0.88
grid        PASS
gatesim     PASS   24 of 24
macros      PASS
constrained PASS
clocks      FAIL   clock-pin slew at the typical corner: 236 ps (at most 150) at 2 of 6,223
                   pins, on ``u_linebuf.g_queue[1].entry_data[36]`` and its neighbour
exceptions  PASS
sdc         PASS
power       PASS   49.5 mW at the slow corner
mutants     PASS   93.3% by the design's own bench
ir          PASS   1.7 mV worst static drop on VDD
routing     PASS   no router marker, open or short; no signal above Metal5
rtl         PASS   with ``scan_en`` at 0
lvs         PASS   12 of 12, the SRAMs as the kit's black boxes
drc         open   the run stopped before the deck finished; a DRC-only run on the same GDS
                   found no marker in the main rules (front end, back end, wells) and
                   in three of the six parts of the extra rules, and the other three
                   had not finished when this was recorded
=========== ====== ============================================================================

Slack as sign-off reads it, worst of each corner:

============ ============ ============ ============ ============
mode         slow setup   slow hold    fast setup   fast hold
============ ============ ============ ============ ============
func         -0.192       +0.135       +2.573       +0.046
shift        +2.101       +0.135       +5.862       +0.046
============ ============ ============ ============ ============

Causes
------

The flow's final report read +0.171 ns of setup on the same layout, with the kit's
nominal extraction rules; sign-off extracts the slow corner with 12% more capacitance,
and that cost the merge engine's stage-1 paths 0.36 ns. The same 12% puts port and
repair buffers over 300 fF and the SRAM data and address inputs over their 0.595 ns slew
limit, which the flow repaired with a margin of 10%.

The tree builder left the root of the pass-2 head clock gate's tree driving 16 leaf
buffers, over the kit's limit of 8. The slow clock pins hang on a level-7 tree net whose
driver lies in band B, just north of the odd line buffer, and whose loads lie in band A:
the wire goes round the macro row, and the H-tree also tied one register straight to
that net.

Structure and crossings failed for want of entries in the sign-off configuration: the
unused APB and pixel bits need ``[[allow]]`` entries and the synchronizers and held
data ``[[crossing]]`` entries. With them added, ``signoff run --only
structure,crossings`` on the same layout passes both (7 of 7 and 6 of 6 items).

The run stopped before its DRC finished, so DRC has no result from it. A second run of
``signoff run --only drc`` on the same GDS wrote empty marker databases for the main
deck (``front``, ``back``, ``wells``) and for extra-rule parts 1, 2 and 5 within 25
minutes; parts 0, 3 and 4 were still running.

Fixes for the next run
----------------------

- Split tree nets over 8 loads after the tree (``clock_post.tcl``), and aim the SRAM
  leads 15% above the window (committed, tried at the tree stage only).
- Repair after the tree and at global route with the sign-off corner's capacitance, or
  with a setup margin of about 0.4 ns and slew and load margins of about 25%.
- Keep clock tree branches from crossing a macro row, or buffer the two nets that do
  after global route.
