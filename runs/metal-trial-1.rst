metal-trial-1: the metal trial's wire values, taken from the routed metal changes
===================================================================================

The metal trial times every ``u_regs.response_data`` bit flat at 833 ps before the drop status change is made, with the changed nets at their placement estimate. Release 1.4 recorded +65.5 ps for it (``signoff-7``) and +51.0 ps on bit 1 for the routed change, but the second figure was the slice alone on its own constraints. This run compares the trial with flat timing of the routed metal pair on the same bits, finds where the estimate is optimistic, and prices the changed nets at wire values measured on the routed changes.

Both closing builds were read as they stand, with every database held by ``make -o``: the build of ``signoff-7`` for release 1.4, and release 1.3's closing build of ``signoff-6``, with the scripts of this change and the top's functional constraints at 833 ps, SS, propagated clocks. Nothing was built again but the trial's scratch copies and the routed pair's netlists. Each run of the trial or of the routed pair took under a minute with four threads::

    make metal-trial metal-trial-routed NUM_CORES=4 -o ...
    make metal-trial metal-trial-routed NUM_CORES=4 BUILD=<release 1.3's build> -o ...
    python3 flow/metal/wire_ratios.py --resistance 0.0323151 --capacitance 0.173323 \
      --change release-1.4 ... --change release-1.3 ...
    make check-metal-trial-timing-bad check-metal-trial-routed-bad NUM_CORES=4

The routed figures are ``checks/flat_design.tcl`` on the metal slice and the metal top, both levels' netlists and SPEF, as ``check-flat-timing`` builds it, timed by ``flow/metal/trial_timing.tcl`` without changed nets.

Trial against the routed pair
-----------------------------

The four slices read alike, so each row is one bit of ``u_slice_0``. The trial before this change used the platform's signal wire values (32.3 ohm/um and 0.173 fF/um).

=========  ========================  ========================
Bit        Release 1.4, ps           Release 1.3, ps
           trial / routed            trial / routed
=========  ========================  ========================
1          +65.5 / +51.0             -91.5 / -95.8
6          +120.5 / +108.0
3          +130.7 / +119.2
5          +137.3 / +125.8
8                                    -44.2 / -46.5
10                                   -36.8 / -39.7
13                                   -30.3 / -33.5
=========  ========================  ========================

The trial read every one of the 128 bits above the routed pair on both releases, by up to 17.6 ps (release 1.4, bit 30) and 9.1 ps (release 1.3, bit 26). Bits that do not pass the XOR2 were high too, because the worst path of nearly every bit starts at the ring node's address registers, whose output nets are among the changed nets (the change decodes the STATUS address from them).

Two scratch runs of the trial's script located the difference. With both the held nets and the changed nets taken from the metal slice's extraction it read +51.0 and -95.8 ps, the routed figures, so the flat set-up is alike. With the changed nets alone taken from the extraction and the held nets from the start's, it read +49.8 and -95.5 ps. The changed nets' wires carry the difference on the worst bit, and the held nets move it by -1.2 and +0.3 ps.

On bit 1 of release 1.4 the output net of ``u_ring_node.reg_addr[5]`` (``_00708_``) loads its flop with 7.06 fF in the estimate and 8.77 fF routed, which gives the flop 7.3 ps and the next inverter 2.5 ps more. The join's OR2 and the XOR2 take 4.1 ps more, and the slower data slew costs 1.0 ps of setup time. The routed capture clock arrives 0.35 ps later, which gives some of it back.

The wires
---------

``flow/metal/wire_ratios.py`` compares the estimate of each changed net with its extraction. The tie nets have no estimate and are left out, as in the trial. The lengths come from a scratch query of the routed wires in the metal slice's database, and the Steiner length is the estimated capacitance over 0.173 fF/um.

======================================  ====================  ====================
Changed nets                            Release 1.4           Release 1.3
======================================  ====================  ====================
compared                                41 of 51              40 of 54
Steiner length, routed length           628, 656 um (1.045)   669, 720 um (1.076)
capacitance, estimated and extracted    108.8, 136.9 fF       115.9, 145.5 fF
extracted over estimated, in sum        1.259                 1.255
coupling in the extracted capacitance   34%                   36%
extracted capacitance per routed um     0.209 fF              0.202 fF
per-net capacitance ratio, quartiles    1.139, 1.230, 1.328   1.067, 1.238, 1.370
per-net wire resistance ratio           1.093, 1.280, 1.543   1.135, 1.498, 1.696
======================================  ====================  ====================

The metal route runs among held wires, so its nets come out 5 to 8% longer than their Steiner trees and lie beside more neighbours, at 0.20 to 0.21 fF per routed um against the platform's 0.173. The wire resistance ratio leaves out the estimate's fixed 14.5 ohm at each pin. Its spread is wide on short nets, where the vias weigh most.

The mean ratio (0.0418 kohm/um and 0.218 fF/um) read +51.5 and -96.3 ps, so release 1.4's worst bit stayed 0.5 ps high: the address register nets on its path carry 1.37 times their estimate, more than the average. The trial therefore takes the upper quartile of the per-net ratios of both changes (81 nets): 1.368 on capacitance and 1.647 on wire resistance, which gives 53.22 ohm/um and 0.2371 fF/um (``METAL_TRIAL_WIRE_RC`` in ``eco/metal_layout.mk``)::

    nets 81, extracted over estimated capacitance: sum 282.4 / 224.7 fF = 1.257, quartiles 1.112 1.230 1.368, coupling 35% of the extracted
    wire resistance ratio: quartiles 1.109 1.347 1.647
    wire values at the upper quartile: -resistance 0.05322 -capacitance 0.2371

Each release's own upper quartile also held on the other: release 1.4's values (0.04987 kohm/um, 0.2302 fF/um) read -97.6 ps on release 1.3, and release 1.3's (0.05481, 0.2375) read +45.1 ps on release 1.4.

Result
------

``make metal-trial-routed`` on each build, the worst eight bits of release 1.4::

    read data bit, worst slice                     trial  routed  trial - routed
    u_slice_0/u_regs.response_data[1]/D             45.2    51.0            -5.8
    u_slice_0/u_regs.response_data[6]/D            108.1   108.0            +0.1
    u_slice_0/u_regs.response_data[3]/D            118.2   119.2            -1.0
    u_slice_0/u_regs.response_data[5]/D            124.8   125.8            -1.0
    u_slice_0/u_regs.response_data[2]/D            129.0   128.5            +0.5
    u_slice_0/u_regs.response_data[14]/D           131.4   130.9            +0.5
    u_slice_0/u_regs.response_data[28]/D           135.6   131.7            +3.9
    u_slice_0/u_regs.response_data[30]/D           136.4   133.2            +3.2
    bits above the routed pair: 92 of 128, most +6.5 ps at u_slice_0/u_regs.response_data[26]/D (routed 134.8 ps)
    pass worst read data bit at 833.0 ps: trial 45.2 ps at u_slice_0/u_regs.response_data[1]/D, routed 51.0 ps at u_slice_0/u_regs.response_data[1]/D, 0 misses

and of release 1.3::

    u_slice_0/u_regs.response_data[1]/D            -98.4   -95.8            -2.6
    u_slice_0/u_regs.response_data[8]/D            -48.0   -46.5            -1.5
    u_slice_0/u_regs.response_data[10]/D           -39.3   -39.7            +0.4
    u_slice_0/u_regs.response_data[13]/D           -34.4   -33.5            -0.9
    u_slice_0/u_regs.response_data[7]/D            -32.4   -33.4            +1.0
    ...
    bits above the routed pair: 40 of 128, most +3.3 ps at u_slice_0/u_regs.response_data[16]/D (routed 12.4 ps)
    pass worst read data bit at 833.0 ps: trial -98.4 ps at u_slice_0/u_regs.response_data[1]/D, routed -95.8 ps at u_slice_0/u_regs.response_data[1]/D, 0 misses

==============================================  =================  =================
Worst read data bit, flat at 833 ps             Release 1.4        Release 1.3
==============================================  =================  =================
trial at the platform's wire values             +65.5 ps           -91.5 ps
trial at the calibrated wire values             +45.2 ps           -98.4 ps
routed metal pair                               +51.0 ps           -95.8 ps
trial's verdict at +10 ps                       pass               fails, 80 bits
==============================================  =================  =================

The bar stays at +10 ps. Release 1.4's trial passes with 35.2 ps to spare, and release 1.3's fails on the same 80 bits as its routed pair, none of which the trial passes.

Bad inputs
----------

``make check-metal-trial-timing-bad`` still fails as it must, at the calibrated values (``MISS u_slice_2/u_regs.response_data[7]/D: 0 registers found``, bit 1 at -960.7 ps). The build of ``signoff-7`` has no CI top, so its own top placement stood in for it, placed on the routed slice's views with the same slice pins. ``make check-metal-trial-routed-bad`` rejects a trial at +65.5 ps against a routed pair at +51.0 ps and a bit timed on one side only. The compare also failed on both builds' trial at the platform's values (+65.5 against +51.0 ps, -91.5 against -95.8 ps).

What is left
------------

- The wire values were taken from the two routed changes on which they were then checked. Each release's own values held on the other, and the next routed change is the first independent test, which ``make metal-trial-routed`` makes.
- Single bits away from the worst still read above the routed pair, by up to 6.5 ps (release 1.4, bit 26, at +134.8 ps) and 3.3 ps (release 1.3, bit 16, at +12.4 ps routed). Their held nets gain up to 0.6 fF from the new wires beside them, which the trial keeps at the start's extraction. No bit that the routed pair reads under +10 ps passes in the trial.
- Only SS and the functional mode were timed, and only at 833 ps, as the trial does. Hold through the change is left to sign-off.
- The change of ``checks/level_views.tcl`` makes the next ``make check-all`` write the check views again. The own checks were not run again in this run.
- The metal layout's stamps now leave the trial's own scripts out, so that a change of the trial no longer makes the metal ECO again. The list itself is part of the stamp, so a build from before this change makes the metal ECO once more.
