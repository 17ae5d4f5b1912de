Hand-off run handoff_1
======================

We read the block's hand-off the way the chip will: a fresh OpenROAD session per corner with the
platform's LEFs and Liberty, the block's abstract and timing view, one mode's constraints and a
wrapper netlist that wires every pin of the abstract to a port of its own, so that the
constraints' drivers, loads and port delays stand where the chip's would. Each port group's
worst setup and hold slack is then set against sign-off's own figure for the same ports, mode
and corner.

Run ``handoff_1`` is ``make handoff-files`` and ``make handoff-check`` (both in
``flow/handoff.mk``, read with ``make -f Makefile -f flow/handoff.mk`` until the hand-off target
uses them) at commit 61686dc, whose hand-off scripts are those of cfdb5b1. The inputs were a
copy of the routed levels of run ``release_2`` (tile from commit 0ed7ff1, top from e2061b2,
netlists byte-equal to the release's) and the virus activity of that run's ``ir-map`` step.
Sign-off's figures come from ``signoff run signoff/amethyst_ni.toml --only slack -j 2`` on the
same layout, which gave the release's +15.4 ps setup and +6.2 ps hold. The views take a little
over a minute and the check under one. An earlier pass at 6ab0d28, before the shift views, gave
the same functional figures.

Causes and fixes
----------------

The old hand-off could not be read at all. Its ``amethyst_ni.sdc`` was the timer's own
``write_sdc`` output, so every port delay kept its ``-reference_pin`` on an inner register, and
``cfg_clk`` was declared on the divider's clock gate. A session with the timing view stops at
line 14::

    [WARNING STA-0363] pin 'u_clock_divider.u_cfg_clock_gate.u_icg/GCLK' not found.
    [ERROR STA-0374] empty ports/pins/nets argument.
    Error: amethyst_ni_func_slow.sdc, 14 STA-0374

The other file, ``amethyst_ni_modes.sdc``, is the block's own SDC, which sources sign-off's SDC
procedures (``/opt/signoff/sdc.tcl``) that the chip does not have.

``views.tcl`` now writes one file per mode and corner, with the reference register's clock
arrival written into each delay. Sign-off's timer launches an input at the reference register's
late arrival for a maximum delay and at its early one for a minimum, and takes the same two
arrivals for an output's required time, as we traced on ``core4_req_data[27]`` and
``core6_rsp_data[30]``. The file therefore adds the late arrival to a maximum input delay and the
early one to a minimum, and subtracts them from the output delays. At SS the
reference register sees 579.01 and 664.57 ps, whose midpoint of 621.79 ps matches sign-off's mean
clock arrival of 621.72 ps. A core input's maximum delay is then 377 + 664.57 = 1,041.57 ps and a
core output's is 377 - 664.57 = -287.57 ps. At FF the midpoint is 345.07 ps against sign-off's
344.95 ps, and for ``cfg_clk`` at SS it is 628.56 ps against 628.45 ps. The view has a single
clock pin, so the AXI4-Lite ports are written on ``clk`` with a two-cycle setup and a zero-cycle
hold, which is how the master sees them through ``cfg_phase``.

The written constraints had no port drivers, because ``BLOCK_VIEW`` leaves them out of the
session that writes the timing model. That is right for the model, which would otherwise count
the ``clk`` driver into every arc, but the chip then reads ideal edges at the ports. The
constraints now come from a session of their own with the drivers in place. Without them the
check reads the outputs 30 ps too optimistic at SS.

The timing views carry no derate on their clock-to-output arcs, while their setup and hold
arcs already contain the block's own variation. With the derate lines taken out of the
constraints, every output group reads 39 to 54 ps too optimistic at SS. The hand-off constraints
keep ``set_timing_derate`` and the integration notes tell the chip to apply it to the view.

The views were written on the router's own parasitics (``6_final.spef``). That extraction gives
126.4 pF of wire where OpenROAD with the platform's rules gives 118.4 pF, and the clock nets
we compared differ by 8 to 12%. On it the check read the core outputs' hold 5.1 ps and the
reset's hold 6.7 ps above sign-off at SS. ``top-views`` now extracts the routed DEF with OpenROAD, the
platform's rules and the platform's via resistances (``scripts/handoff_spef.tcl``, 22 s), and
the views and the handed-off SPEF both come from that extraction. Its SPEF equals sign-off's
except for the date line.

The shift view came last, since shift had constraints but no view to read them with. In shift
at SS the view read the outputs' hold up to 3.1 ps above sign-off. The views' session and
sign-off pick the reference register among those nearest the mean arrival in slightly different
ways, and here they picked two with the same mean (622.0 ps) but early arrivals 1.6 ps apart
(578.09 ps against sign-off's 579.68 ps on ``g_link[2].u_link_register.spare_response[73]``). The
rest is the view's own error, about 1.5 ps on output hold in every mode. We set the tolerance to
5 ps, which still fails every defect above.

The AXI4-Lite inputs read 72.5 ps (setup) and 96.4 ps (hold) below sign-off at SS. Sign-off's
timer credits the clock path shared by the reference register and the capturing register on
``cfg_clk``. That credit is 73.6 ps on ``axi_wvalid`` to ``u_config.write_data[27]``, and neither
the model writer nor a plain delay can carry it. The view is pessimistic there, with 391 ps of
setup and 77 ps of hold left, so we left it. The views were already written one corner a
session, and the check also loads one corner a session, so that cause was not tested again.

Before and after
----------------

Worst port group above sign-off (positive is optimistic), in func mode but for the last row,
tolerance 5 ps:

=====================================================  ====================  ====================  ======
hand-off                                               SS                    FF                    check
=====================================================  ====================  ====================  ======
old constraints (timer's write_sdc, reference pins)    not readable          not readable          fail
plain delays, router's parasitics                      +6.7 reset hold       +3.4 core out hold    fail
plain delays without port drivers                      +30.2 phase setup     +11.5 mesh out setup  fail
plain delays without derates                           +53.8 core out setup  +27.1 core out setup  fail
plain delays, drivers, derates, OpenROAD extraction    +1.6 mesh out hold    +1.1 core out hold    pass
the same, shift mode with the shift view               +3.1 core out hold    +1.5 reset setup      pass
=====================================================  ====================  ====================  ======

The functional row, per group (ps, view against sign-off):

==============  =====  =======  ========  ======  =======  ========  ======
group           check  SS view  SS        SS      FF view  FF        FF
                                sign-off  diff             sign-off  diff
==============  =====  =======  ========  ======  =======  ========  ======
core inputs     setup  70.1     69.3      +0.9    314.5    315.5     -1.0
core inputs     hold   76.5     77.8      -1.3    32.6     33.5      -0.9
core outputs    setup  12.5     15.4      -2.9    292.0    294.2     -2.2
core outputs    hold   168.5    167.0     +1.5    75.9     74.7      +1.1
mesh inputs     setup  37.6     36.7      +0.8    237.4    236.9     +0.4
mesh inputs     hold   39.9     47.0      -7.1    7.2      13.4      -6.2
mesh outputs    setup  157.0    159.5     -2.6    304.7    306.4     -1.7
mesh outputs    hold   143.9    142.3     +1.6    67.7     66.8      +1.0
AXI inputs      setup  391.5    464.0     -72.5   710.6    749.9     -39.3
AXI inputs      hold   76.7     173.1     -96.4   29.4     73.0      -43.5
AXI outputs     setup  744.8    747.6     -2.8    890.2    892.1     -1.9
AXI outputs     hold   156.4    155.1     +1.3    70.6     69.5      +1.1
``rst_n``       setup  127.6    126.4     +1.2    289.7    288.5     +1.1
``rst_n``       hold   76.5     78.2      -1.6    25.9     27.4      -1.4
``cfg_phase``   setup  227.8    230.2     -2.5    346.3    348.3     -2.0
``cfg_phase``   hold   159.1    157.8     +1.3    72.7     71.5      +1.1
==============  =====  =======  ========  ======  =======  ========  ======

Capture mode gives the same figures, since its constraints equal the functional ones. In shift
the scan groups read at most 3.0 ps above sign-off (scan outputs' hold at SS) and at most 3.7 ps
below it. The check failed as it should on the old constraints, on constraints without
drivers, on constraints without derates and on a missing sign-off folder.

Not checked
-----------

* The typical corner's view and constraints, which serve power only.
* The tile's views, which are still written on the tile router's parasitics.
* Sign-off lists only each endpoint's worst path, so a group's sign-off figure leaves out a port
  whose endpoint has a worse path from elsewhere. For the AXI4-Lite inputs' hold the list gives
  173.1 ps, while the same timer on the same parasitics finds 157.9 ps from ``axi_awvalid``. An
  optimistic view on such a port would not be seen.
* The hand-off constraints have no ``cfg_clk``, so a chip that times the routed netlist flat must
  declare it (integration notes). No flat session with them was run.
* The wrapper has no wire between its ports and the block's pins, and OpenROAD warns that it
  ignores the constraints' ``current_design``.

Run handoff_2
-------------

``make handoff`` on the clone of release run ``release_3`` (commit 41da687), after its
``make signoff``, wrote the hand-off from those routed levels and read it back. Every port group
at SS and FF in every mode was within the 5 ps tolerance of the block's sign-off or below it. The
most optimistic figure was the core outputs' hold at SS, 180.4 ps against sign-off's 176.2 ps
(+4.2 ps), then the phase output's (+4.1 ps) and the mesh outputs' (+3.8 ps). The manifest notes
changes not committed in the clone, which are the figures that sign-off recorded in
``runs/signoff.csv``.
