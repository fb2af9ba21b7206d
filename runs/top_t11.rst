===========================================================
Top: repair margins, clock layers and RTL at global routing
===========================================================

The machine that held T9's database was replaced, and the engine's rebuild (E6,
``engine_route.rst``) spends about three hours in detailed routing. So that the top's next
changes could be judged at global routing in the meantime, the runs of this record place the
top on provisional views of E6, written from its clock tree stage (``4_cts.odb``, placement
parasitics, ``VIEW_STAGE=4_cts`` in ``flow/common/write_views.tcl``) into
``build/flow/views_cts``. Their LEF blocks M1 to M6 over the whole engine, as the routed
engine's does. The runs compare with one another, not with T9, whose engine views were those
of the routed E5.

Each run is a variant of the flow (``FLOW_VARIANT``), four threads, taken to the end of global
routing, where ``post_grt.tcl`` reports slack on the global routes and writes the worst
paths, the failing endpoints and the slew and capacitance misses.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup WNS at GR (ps)
     - Setup TNS (ps), endpoints
     - Hold WNS at GR (ps), endpoints
     - Slew and capacitance misses
   * - T11a
     - T9's flow (``TOP_REPAIR_MARGIN=0 TOP_CTS_REPAIR_DESIGN=0``), commit ``670c2c6``
     - -171.5
     - -11,766.4, 316
     - -78.3, 916
     - 736
   * - T11b
     - repair_design with 20% slew and capacitance margin at placement and after the tree,
       and once more after the tree's timing repair (the committed defaults of ``670c2c6``)
     - -149.0
     - -9,617.7, 289
     - -159.1, 1,167
     - 377
   * - T11c
     - T11a's tree, clock nets held to M4 to M7 at global routing
     - -171.5
     - -11,766.4, 316
     - -78.3, 916
     - 736 (the same database as T11a)
   * - T12
     - the RTL of commit ``64d35f7``, T9's repair settings as in T11a
     - -165.5
     - -6,005.5, 224
     - -194.3, 1,072
     - 668
   * - T13
     - the RTL of commit ``64d35f7`` with T11b's margins (the committed flow)
     - -116.3
     - -5,341.0, 205
     - -187.7, 1,107
     - 402

T11b's margins halved the slew and capacitance misses and took 22 ps off the worst setup
path, but the tree's hold repair stopped with RSZ-0064 at -102.0 ps on
``u_drive_loop.axi_rst_q`` (an axi_clk to core_clk crossing), where T11a's repair had reached
its 10 ps margin. At global routing T11b's hold misses are the AXI crossings into the drive
loop and the register file (-159.1 ps at ``axi_rst_q``, -116.9 ps at ``reading_q``). The tree
stage of both placed about 7,000 to 8,800 hold buffers (6,974 and 8,843 cells named
``hold*`` in ``4_cts.odb``; the RSZ-0032 line counts only the last pass).

The worst setup paths of T11a were clock gate enables and one long crossing::

    u_distributor.u_lock_gate.u_icg/ENA            -171.5   from the lock timers, two wires of 150 and 162 ps
    u_regs.g_arcsine[22].u_gate.u_icg/ENA           -159.0   from u_regs.arcsine_index in the north band
    u_distributor.swap_due/D                        -151.9   from u_regs.swap_index through the 32-bit distance
    u_regs.g_arcsine[9].entry[10]/D                 -116.4   from u_regs.arcsine_data in the north band

A gate's clock arrives 200 to 300 ps before the clocks of the registers that launch its
enable, because the gate sits above its own subtree; the lock gate's clock arrived at
947.8 ps against the launching register's 1,281.9 ps at SS. The failing endpoints by module
were u_regs 102, u_distributor 49, u_drive_loop 37 and the rail pairs 5 to 17 each. Commit
``64d35f7`` changes the RTL for the first three (run T12 below).

The hold misses on the global routes follow clock branches that the routes made later than
the tree had: at the fast corner the clock of ``u_distributor.g_fanout[2].table_q`` arrived at
678.6 ps after the tree, on placement parasitics, and at 894.6 ps on the global routes,
while its launching register's moved only from 670.8 to 705.1 ps (``g_pair[5]``'s drive
register: 685.0 to 882.8 ps). The tree is built and repaired with clock wires estimated as
M5, and the branch to the fan-out registers includes a leaf net 133 um long. Run T11c routes
T11a's tree with the clock nets held to M4 to M7 (``TOP_CLOCK_LAYERS``, ``pre_grt.tcl``).

T11c routed T11a's ``4_cts.odb`` again with ``set_routing_layers -clock M4-M7`` before global
routing. The router found the same 1,900 clock nets and printed no clock layer range, and its
``5_1_grt.odb`` has the same checksum as T11a's (``3c77909fed``): the setting had no effect
with this router and resistance-aware assignment, so it was not kept. The clock branches'
delay on the routes stays open; the next step is to read a long leaf net's route and layers
after detailed routing, and to build the tree against the routes' resistance rather than
M5's.

T12: the RTL changes
====================

T12 takes the RTL of commit ``64d35f7`` (swap and lock registers on the free clock, a copy of
the swap index in the distributor, the arcsine write registered again in the south band)
with T11a's settings. The lock gate, the arcsine gates and ``swap_due`` left the failing
endpoints, and the setup TNS fell from -11,766.4 to -6,005.5 ps (u_regs 102 to 39 endpoints,
u_distributor 49 to 31). The worst path is now another crossing from the north band to the
south, the drive loop's bias into its bias term register beside the rail pairs, whose clock
arrives 186 ps before the launching register's::

    u_drive_loop.bias[1]/CLK                  1351.4
    wire1790/Y (BUFx16f)                      1713.1   155.5 ps of wire
    _59531_/Y (OR3x1)                         1945.5   190.0 ps of wire
    u_drive_loop.bias_term[15]/D              2192.2
    u_drive_loop.bias_term[15]/CLK            1165.3 (+888.9)
    slack                                     -165.5

The tree's hold repair in T12 stopped as T11b's had (RSZ-0064, -115.4 ps at
``u_drive_loop.axi_rst_q``), so that stop does not come from the repair margins. The cause is
the balance of axi_clk against core_clk. ``clock_balance.tcl`` adds buffers at the axi_aclk
port until the mean arrivals match, reading the slow corner's arrival: after its 40 buffers
(its limit) axi_clk's registers stood at 1,209.2 ps against core_clk's 1,235.5 ps at SS, but
at FF the crossings from the AXI slave into the drive loop and the register file launch at
about 641 ps and capture at about 890 ps. A chain of buffers at the port speeds up from SS
to FF more than core_clk's tree, which carries the engines' insertion allowance and long
wires, so no number of buffers balances both corners. This also explains T9's worst hold
misses at FF (``u_regs`` -191.5 ps, ``u_drive_loop`` -122.8 ps).

T13: the RTL changes with the margins
=====================================

T13 is the committed flow of commit ``64d35f7``: T12's RTL with T11b's repair margins. It
reads the best setup of these runs at global routing, -116.3 ps with a TNS of -5,341.0 ps
over 205 endpoints, and 402 slew and capacitance misses; its tree's hold repair stopped as
T12's did (RSZ-0064), and hold reads -187.7 ps at ``u_drive_loop.axi_rst_q``. The margins
therefore stay in the flow. The worst setup path is now the lock timer's own logic, which the
placer spreads along the spine: from ``lock_timer[0]`` to ``lock_timer[2]`` it crosses two
legs of 141 and 147 ps of wire, and its capture clock arrives 142 ps before its launch clock.

Next steps
==========

- Balance axi_clk against core_clk at both corners: build the balance from the same
  buffers and wire as core_clk's tree, or take axi_clk's registers onto a branch of core_clk's
  tree with a divider's phase, and check the skew at FF as well as at SS.
- Balance core_clk between the bands: the south band's registers are clocked up to 190 ps
  before the north band's, which the north-to-south crossings pay for in setup.
- Move the bias term's adder beside its launching register, so that its crossing to the south
  band starts at a flop, and keep the lock timer's logic together in the spine.
- Read a long leaf clock net's route after detailed routing, to find why branches grew by up
  to 216 ps from the tree to the global routes.
