Wire parasitics in the flow
===========================

Release 1.0 sized, repaired and extracted its wires with the layout
platform's RC settings, while sign-off extracts with the technology LEF's cut
resistance. Since commit d6724b7 every stage of the flow that estimates or
extracts wires reads ``flow/wire_rc.tcl``, which sets each cut layer and each
routing layer with one plain ``set_layer_rc`` line. The change of the trial
patch ``via_resistance_stages.patch`` is taken over there, together with the
routing layers' estimates.

What was read
-------------

Sign-off extracts each level with the same rules file as the flow (the two
copies have the same checksum), after setting Cont to TopVia2 to the
technology LEF's resistance (22, 20, 20, 20, 20, 4.0 and 2.2 ohm). The
platform's script sets Via1 to TopVia2 to a tenth of that, and
``set_layer_rc -via`` also writes the value into the database, from which the
flow's extraction takes it.

The routing layers were checked the same way. The 1.0 partition was
extracted three times in one session: with the LEF's values in the database,
with the platform's values, and with the platform's layer values but the
LEF's cut values. The first and the third SPEF files are byte-identical, so
the extraction takes the wires' resistance and capacitance from the rules
file and never from the layer values in the database. Against sign-off's
extraction of the same layout, the net resistance then agrees to a median
ratio of 1.005 (0.87 to 1.10 over 14,479 nets). The total wire capacitance
is 3.5% higher in the flow's extraction (124.4 against 120.2 pF at the
typical corner), which lies in the two extractors and not in a setting.

The estimates are another matter. ``scripts/fit_wire_rc.py`` fits each
layer's resistance and capacitance per um, and each cut's resistance, to
sign-off's typical extraction of the routed 1.0 layouts of both levels
(37,746 nets that use Metal2 to Metal5 only), and compares the fit with the
settings:

.. code-block:: text

   layer       fit ohm/um  fit fF/um |              setRC.tcl |            wire_rc.tcl
   Metal2           0.442      0.123 |     2.535        0.169 |     0.440        0.123
   Metal3           0.444      0.211 |     1.543        0.183 |     0.440        0.211
   Metal4           0.438      0.156 |     0.631        0.166 |     0.440        0.156
   Metal5           0.441      0.189 |     0.684        0.086 |     0.440        0.189
   Via1            20.081            |     2.000/cut          |    20.000/cut
   Via2            20.039            |     2.000/cut          |    20.000/cut
   Via3            20.051            |     2.000/cut          |    20.000/cut
   Via4            20.073            |     2.000/cut          |    20.000/cut
   fit_wire_rc: .../setRC.tcl: these nets at its values, 337.0 pF and 3592 kohm
   fit_wire_rc: flow/wire_rc.tcl: these nets at its values, 409.8 pF and 6498 kohm

The nets carry 396.4 pF and 6,517 kohm in sign-off's extraction. The
platform's layer resistance is up to six times the rules' value (0.44 ohm/um
at minimum width on Metal2 to Metal5), because its fit had taken the vias'
share into the layers, and its Metal5 capacitance is half of what the routed
buses show. With the LEF's vias on top of the platform's layer values, as in
trial r25, the estimates would count those vias twice. ``flow/wire_rc.tcl``
therefore takes the rules' resistance, the fitted capacitance, and the rules'
value for TopMetal1 (0.011 ohm/um), which the platform leaves unset.

Metal1 is left out of the fit, and ``flow/wire_rc.tcl`` keeps the platform's
placeholder capacitance for it (1e-10 pF/um), for two reasons. Both levels
route signals from Metal2 up, so neither the placement nor the global-route
estimates put a signal wire on Metal1, and the extraction takes Metal1's
resistance and capacitance from the rules file, as it does for every layer.
The routed layouts also carry no Metal1 wire to fit. Run on the routed 1.1
layouts (r29 and r30) with sign-off's typical extraction, the fit reports
each layer's wire:

.. code-block:: text

   fit_wire_rc: reading build/bp_partition/8_final.def and build/signoff/bp_partition/parasitics/typ_1p20V_25C.spef
   fit_wire_rc: Metal2          199396 um, 25.69% of the signal wire
   fit_wire_rc: Metal3          249717 um, 32.17% of the signal wire
   fit_wire_rc: Metal4          188660 um, 24.31% of the signal wire
   fit_wire_rc: Metal5          138439 um, 17.84% of the signal wire
   fit_wire_rc: 0 nets have Metal1 wire, 0.00 um each on average
   fit_wire_rc: reading build/rata_bp/8_final.def and build/signoff/rata_bp/parasitics/typ_1p20V_25C.spef
   fit_wire_rc: Metal2          402881 um, 14.45% of the signal wire
   fit_wire_rc: Metal3          975339 um, 34.99% of the signal wire
   fit_wire_rc: Metal4          310067 um, 11.12% of the signal wire
   fit_wire_rc: Metal5         1088223 um, 39.04% of the signal wire
   fit_wire_rc: TopMetal1        11003 um,  0.39% of the signal wire
   fit_wire_rc: 0 nets have Metal1 wire, 0.00 um each on average

Every Metal1 entry in the routed DEF files is the landing of a Via1 on a cell
pin, with no length: 49,082 in the partition and 107,751 at the top
(``grep -c 'NEW Metal1'`` over the NETS section). The comment on the
Metal1 line of ``flow/wire_rc.tcl`` says so since release 1.2. It changes no
setting, and both levels rebuilt with final DEF files equal to those of r29
and r30 (``runs/start_1_1.md5``, checked by ``make check-start``).

The platform's ``set_wire_rc`` values for placement estimates were left as
they are. Routed nets of 100 to 500 um show 1.9 to 2.2 ohm/um and 0.15 to
0.17 fF/um, close to its 2.07 ohm/um and 0.173 fF/um for signals. The clock
nets show 3.7 ohm/um and 0.12 fF/um against its 2.49 and 0.145, but trial
r28, which set the clock value to 3.75 ohm/um and 0.122 fF/um, gave final
DEF files with the same checksums as run r26. The flow's estimates take the
per-layer values, so this setting has no effect.

Layouts
-------

Both levels were laid out again from synthesis with ``flow/wire_rc.tcl``
(run r26). To find what trial r25 had lost at the top, the same commit was
also run with the routing layers' lines taken out, which leaves only the
vias corrected as in r25 (run r27). It reproduced r25's figures exactly.
Sign-off's slack and clock checks (``signoff run --only slack,clocks``) were
run on each, and no other check.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Hold buffers
     - ``clk`` insertion, slow (ns)
     - Flow setup, hold (ns)
     - Sign-off setup, hold (ns)
   * - r23 (1.0)
     - partition
     - 55, 0.15%
     - 1.330
     - +0.322, +0.099
     - +0.486, +0.120
   * - r27 (vias only)
     - partition
     - 96, 0.26%
     - 1.302
     - +0.308, +0.083
     - +0.498, +0.105
   * - r26
     - partition
     - 78, 0.22%
     - 1.226
     - +0.495, +0.077
     - +0.654, +0.095
   * - r24 (1.0)
     - top
     - 804, 1.03%
     - 2.178
     - +0.494, +0.096
     - +0.624, +0.033
   * - r27 (vias only)
     - top
     - 1,207, 1.50%
     - 2.357
     - +0.238, +0.105
     - +0.326, +0.130
   * - r26
     - top
     - 747, 0.93%
     - 2.048
     - +0.601, +0.104
     - +0.612, +0.126

The worst setup path of r27 at the top runs from the core reset's second
synchroniser stage into ``u_part3/rst_n``:

.. code-block:: text

   2.4309 ^ u_core_reset.second_stage$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)   launch, after 10 buffers
   6.5708 ^ u_part3/rst_n (bp_partition)                                  after 20 repair buffers
   9.0473 ^ u_part3/clk (bp_partition)                                    capture, after 4 buffers
                                        0.3265   slack (MET)

The tree builder sized the core tree with the platform's layer resistance
plus the LEF's vias, which count the vias twice (8.5 Mohm over the fitted
nets against 6.5 Mohm extracted), and built one level more. The mean
insertion rose to 2.357 ns, while each partition's clock pin stays near the
root, so every path from a core register into a partition lost that much.
With the layer values of ``flow/wire_rc.tcl`` the tree has one level less.
The reset register is clocked at 2.127 ns after 9 buffers in sign-off's
report, and the flow's timer on sign-off's extraction gives the same path
+1.220 ns.

At the top, the worst setup path of r26 is now the band-bank read, as in
1.0 (+0.612 ns, the macro clocked 0.185 ns after its capture register), and
the next is the projection stream's input budget (+0.623 ns in the
flow's timer on sign-off's extraction). Pulling the
banks' macro clock ahead would therefore gain about 10 ps, and was not done.
The hold buffers, the insertion delay and every floorplan figure stay within
their targets, and the partition's side strip routes without a violation.

Flow against sign-off
---------------------

The flow and sign-off now read the clocks alike. ``make flow-vs-signoff``
gives the tables below for the signed-off runs (section "Flow against
sign-off" of ``closure_1_1.rst``). In run r26 the mean insertion delays agree
within 19 ps at both levels and both corners, and the top's worst hold in
mode ``shift`` within 35 ps, against 160 ps in 1.0.

The gaps that remain over 30 ps lie in the flow's timer, not in the wires:
the flow's timer on sign-off's own extraction gives nearly the same figures
as on its own. Reading the paths shows two causes.

- The timer loads each net with the larger of a pin's rise and fall
  capacitance. On the partition's chain entry ``psum_in_data[0]``, for
  example, the net reads 11.9 fF against sign-off's 10.7 fF, and the 25
  stages of the partial-sum adder take 3.227 ns against 3.143 ns. The flow
  is pessimistic by 2 to 3% of each path.
- Each port budget counts from the register nearest the mean clock arrival,
  and the two timers pick different registers when several lie within a few
  ps of the mean. On the partition's worst setup path the picks differ by
  16 ps, and on the top's worst hold path in mode ``shift``
  (``s_axis_proj_tdata[75]``) by 27 ps.

The partition's setup gap of 0.159 ns adds up from these: 37 ps from the
extraction, 16 ps from the reference register, 18 ps from the capture
clock, and 83 ps on the adder path. In every slack gap the flow reads less
than sign-off.

Room for a metal-only ECO
-------------------------

Top-level hold
~~~~~~~~~~~~~~

Timed with sign-off's fast extraction of run r26 (``scripts/worst_paths.tcl``
with ``SPEF``), no endpoint of the top lies within 0.10 ns of a hold failure
in either mode, against 69 within 0.05 ns in mode ``shift`` in 1.0. Sign-off
reads the worst at +0.126 ns. The layout still has no spare cells, so a
metal-only ECO can lengthen a data net but cannot add a buffer. Because the
flow's extraction now agrees with sign-off's, the flow's figures can be used
to judge such an ECO, with the timer's 20 to 35 ps of pessimism on hold in
hand.

Partition side strip
~~~~~~~~~~~~~~~~~~~~

Global routing of r26 reads its tightest window at (763.2, 1051.2) to (792.0,
1080.0) um, at 118% of what detailed routing can fill, which detailed routing
closed without a violation. At the strip's north end beside the north view
SRAM, the routed wires that cross the middle of each window are these
(``scripts/track_usage.py`` on the r26 DEF):

.. list-table::
   :header-rows: 1

   * - Window (um)
     - Metal2, vertical
     - Metal3, horizontal
     - Metal4, vertical
     - Metal5, horizontal
   * - x 789.3 to 839.5, y 1,180.8 to 1,209.6
     - 73 of 104 tracks
     - 24 of 68
     - 85 of 104
     - 2 of 68
   * - x 789.3 to 839.5, y 1,209.6 to 1,245.4
     - 74 of 104
     - 26 of 85
     - 87 of 104
     - 12 of 85
   * - x 789.3 to 839.5, y 1,000 to 1,050, for comparison
     - 31 of 104
     - 35 of 119
     - 64 of 104
     - 31 of 119

Metal4 has 17 to 19 free tracks at the north end, against 7 to 11 in 1.0, and
Metal2 about 30, less what the strip's cells need for pin access. The
horizontal layers have room to spare.
