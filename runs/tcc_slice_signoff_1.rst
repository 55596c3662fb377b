tcc_slice: first pass to GDS and the first whole signoff run
============================================================

The slice was built from the committed files of commit 94aa4ca with
``make slice-gds NUM_CORES=8`` (synthesis, floorplan, grid, placement,
clock tree, global route, detailed route, final database and GDS), from
08:20 to 09:19 UTC on 2026-12-22. Its timing views were then written from
``final.odb`` by ``make slice-views``, one corner a session, and
``signoff run signoff/tcc_slice.toml --record -j 8`` ran every check on it
(09:33 to about 09:50). This run had no ECO stage; the ECO stage
(``flow/common/eco.tcl``) was added after it and its result is not in this
record.

Flow figures (the flow's own reports, slow corner for setup, fast for hold)
--------------------------------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup slack
     - Hold slack
     - Cells
     - Note
   * - Placement
     - -0.1 ps
     - -10.1 ps (ideal clocks)
     - 36,220
     - 47.8 % utilization, 30.0 % SLVT
   * - Clock tree, repaired
     - +1.9 ps
     - +8.4 ps
     - 40,008
     - 8 RAM clock pins behind their ICGx4 gates
   * - Global route, repaired
     - -2.0 ps (TNS -4.1 ps)
     - +9.3 ps
     - 40,776
     - no overflow
   * - Detailed route
     -
     -
     -
     - 0 violations left
   * - Final, extracted
     - -15.5 ps (TNS -257.6 ps)
     - +1.0 ps
     - 40,776
     - 62 pins over the 320 ps slew limit

signoff verdict
---------------

``SIGNOFF FAIL tcc_slice (not signed off): 26 passed; failed: slack,
electrical; not applicable: frozen, antenna, rebuilt, levels, faults,
record``. Figures from the run: setup slack -0.0127 ns, hold slack
-0.003628 ns, 26,986 timed endpoints, cell area 5,114.2 um2, die area
23,187 um2, power 56.573 mW, wire length 302,094 um. Gate simulation,
equivalence, crossings, DRC on 50 of the die's 247 windows, LVS by metal
tracing, grid, IR and power passed. The failing items, as printed:

::

            fail slew/func/SS: 35 pins over; worst u_crossbar/_13657_/A 0.3468 ns (at most 0.32), u_crossbar/_13514_/A1 0.3468 ns (at most 0.32)
            fail slew/func/TT: 31 pins over; worst u_crossbar/_13657_/A 0.35 ns (at most 0.32), u_crossbar/_13514_/A1 0.3499 ns (at most 0.32)
            fail slew/func/FF: 58 pins over; worst u_crossbar/_13657_/A 0.3701 ns (at most 0.32), u_crossbar/_13514_/A1 0.3701 ns (at most 0.32)
            fail slew/shift/SS: 35 pins over; worst u_crossbar/_13657_/A 0.3468 ns (at most 0.32), u_crossbar/_13514_/A1 0.3468 ns (at most 0.32)
            fail slew/shift/TT: 31 pins over; worst u_crossbar/_13657_/A 0.35 ns (at most 0.32), u_crossbar/_13514_/A1 0.3499 ns (at most 0.32)
            fail slew/shift/FF: 58 pins over; worst u_crossbar/_13657_/A 0.3701 ns (at most 0.32), u_crossbar/_13514_/A1 0.3701 ns (at most 0.32)
            fail slew/bist/SS: 35 pins over; worst u_crossbar/_13657_/A 0.3468 ns (at most 0.32), u_crossbar/_13514_/A1 0.3468 ns (at most 0.32)
            fail slew/bist/TT: 31 pins over; worst u_crossbar/_13657_/A 0.35 ns (at most 0.32), u_crossbar/_13514_/A1 0.3499 ns (at most 0.32)
            fail slew/bist/FF: 58 pins over; worst u_crossbar/_13657_/A 0.3701 ns (at most 0.32), u_crossbar/_13514_/A1 0.3701 ns (at most 0.32)
            fail port_buffers: 4 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1], scan_out[2], scan_out[3]
            fail setup/func/SS: -0.0127 ns (at least 0), u_ctrl/net_index[2]$_SDFF_PP0_/QN to u_store/g_set[0].g_bank[0].g_half[0].u_ram/u_macro/wd_in[44]; 26 of 8878 endpoints miss, by 0.1012 ns in all
            fail hold/func/TT: -0.00131 ns (at least 0), cin_data[0] to u_input/in_data[0]$_DFF_P_/D; 1 of 8882 endpoints miss, by 0.00131 ns in all
            fail hold/func/FF: -0.003628 ns (at least 0), cin_data[0] to u_input/in_data[0]$_DFF_P_/D; 1 of 8882 endpoints miss, by 0.003628 ns in all
            fail hold/shift/TT: -0.00131 ns (at least 0), cin_data[0] to u_input/in_data[0]$_DFF_P_/D; 1 of 8882 endpoints miss, by 0.00131 ns in all
            fail hold/shift/FF: -0.003628 ns (at least 0), cin_data[0] to u_input/in_data[0]$_DFF_P_/D; 1 of 8882 endpoints miss, by 0.003628 ns in all
            fail setup/bist/SS: -0.010934 ns (at least 0), u_store/lane_select[3]$_SDFF_PP0_/QN to u_input/fixed_s1[4]$_SDFF_PN0_/D; 16 of 8809 endpoints miss, by 0.06258 ns in all
            fail hold/bist/TT: -0.00131 ns (at least 0), cin_data[0] to u_input/in_data[0]$_DFF_P_/D; 1 of 8813 endpoints miss, by 0.00131 ns in all
            fail hold/bist/FF: -0.003628 ns (at least 0), cin_data[0] to u_input/in_data[0]$_DFF_P_/D; 1 of 8813 endpoints miss, by 0.003628 ns in all

Worst setup path, func mode, SS (excerpt of signoff's setup.rpt)
----------------------------------------------------------------

::

    Startpoint: u_ctrl/net_index[2]$_SDFF_PP0_
                (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_store/g_set[0].g_bank[0].g_half[0].u_ram/u_macro
                        0.0248    0.0014    0.2805 ^ u_ctrl/net_index[2]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
         4    6.8658    0.0940    0.1010    0.3815 ^ u_ctrl/net_index[2]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
        77   63.0932    0.1145    0.0424    0.4240 v u_ctrl/_105_/Y (INVx6_ASAP7_75t_SL)
        72   53.6282    0.1184    0.1229    0.5469 v place7365/Y (BUFx5_ASAP7_75t_L)
        34   26.3101    0.1276    0.1652    0.7121 v u_store/place7364/Y (BUFx2_ASAP7_75t_L)
        12   17.1711    0.1383    0.0778    0.7899 ^ u_store/_08053_/Y (NAND2x2_ASAP7_75t_SL)
        21   27.7595    0.0821    0.0722    0.8621 ^ u_store/place6052/Y (BUFx5_ASAP7_75t_L)
         1    0.7004    0.0284    0.0437    0.9058 v u_store/_08135_/Y (NOR2x1_ASAP7_75t_R)
         2    4.5901    0.0474    0.0375    0.9433 v u_store/_08136_/Y (AO21x1_ASAP7_75t_SL)
         2    4.2266    0.0334    0.0461    0.9894 v u_store/_05136_/Y (AO221x2_ASAP7_75t_SL)
         1   10.8876    0.0567    0.0499    1.0393 v u_store/g_set[0].g_bank[0].g_half[0].u_ram/place5683/Y (BUFx2_ASAP7
                        0.0468    0.0099    1.0492 v u_store/g_set[0].g_bank[0].g_half[0].u_ram/u_macro/wd_in[44] (faker
                                            1.0492   data arrival time
    
                                  0.8890    0.8890   clock core_clk (rise edge)
                                  0.0000    0.8890   clock source latency
         2   10.5247    0.0428    0.0214    0.9104 ^ core_clk (in)
         2    7.9163    0.0161    0.0256    0.9360 ^ clkbuf_0_core_clk/Y (BUFx12f_ASAP7_75t_L)
         1    3.1817    0.0093    0.0184    0.9544 ^ delaybuf_21_core_clk/Y (BUFx12f_ASAP7_75t_L)
         4   19.6803    0.0292    0.0214    0.9758 ^ clkbuf_1_0__f_core_clk/Y (BUFx12f_ASAP7_75t_L)
         2   13.2446    0.0214    0.0294    1.0052 ^ delaybuf_20_core_clk/Y (BUFx12f_ASAP7_75t_L)
         3    6.1207    0.0129    0.0259    1.0311 ^ clkbuf_leaf_1_core_clk/Y (BUFx12f_ASAP7_75t_L)
         1   30.2665    0.1319    0.0520    1.0831 ^ u_store/g_set[0].g_bank[0].g_half[0].u_ram/u_clock_gate/u_icg/GCLK 
                        0.1197    0.0304    1.1135 ^ u_store/g_set[0].g_bank[0].g_half[0].u_ram/u_macro/clk (fakeram_256
                                 -0.0270    1.0865   clock uncertainty
                                  0.0000    1.0865   clock reconvergence pessimism
                                 -0.0500    1.0365   library setup time
                                            1.0365   data required time
    -------------------------------------------------------------------------------------
                                            1.0365   data required time
                                           -1.0492   data arrival time
    -------------------------------------------------------------------------------------
                                           -0.0127   slack (VIOLATED)

Worst hold path, func mode, FF (end of signoff's hold.rpt path)
---------------------------------------------------------------

::

    Startpoint: cin_data[0] (input port clocked by core_clk)
    Endpoint: u_input/in_data[0]$_DFF_P_
              (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: core_clk
    Path Type: min
    
    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock source latency
         2   11.5560    0.0210    0.0076    0.0076 ^ core_clk (in)
         1    3.4272    0.0058    0.0117    0.0193 ^ delaybuf_22_core_clk/Y (BUFx12f_ASAP7_75t_L)
         1    3.5310    0.0052    0.0103    0.0296 ^ delaybuf_23_core_clk/Y (BUFx12f_ASAP7_75t_L)
         1    3.4333    0.0052    0.0105    0.0401 ^ delaybuf_24_core_clk/Y (BUFx12f_ASAP7_75t_L)
         1    3.5789    0.0053    0.0101    0.0502 ^ delaybuf_25_core_clk/Y (BUFx12f_ASAP7_75t_L)
         1    3.2984    0.0051    0.0101    0.0603 ^ delaybuf_26_core_clk/Y (BUFx12f_ASAP7_75t_L)
         1    3.3504    0.0051    0.0100    0.0703 ^ delaybuf_27_core_clk/Y (BUFx12f_ASAP7_75t_L)
         1    3.5671    0.0053    0.0100    0.0803 ^ delaybuf_28_core_clk/Y (BUFx12f_ASAP7_75t_L)
         1    2.4218    0.0047    0.0099    0.0902 ^ clkbuf_regs_0_core_clk/Y (BUFx12f_ASAP7_75t_L)
         4   19.9912    0.0157    0.0113    0.1015 ^ clkbuf_0_core_clk_regs/Y (BUFx12f_ASAP7_75t_L)
        10   34.7128    0.0237    0.0197    0.1212 ^ clkbuf_2_1_0_core_clk_regs/Y (BUFx12f_ASAP7_75t_L)
        20   17.7067    0.0143    0.0158    0.1370 ^ clkbuf_leaf_22_core_clk_regs/Y (BUFx12f_ASAP7_75t_L)
                        0.0174    0.0032    0.1401 ^ u_input/bound_s2[2]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
                                  0.0000    0.1401 v input external delay
         1    0.7540    0.0064    0.0006    0.1407 v cin_data[0] (in)
         1    0.5067    0.0047    0.0118    0.1525 v hold9265/Y (BUFx2_ASAP7_75t_R)
         1    9.5385    0.0275    0.0158    0.1684 v input283/Y (BUFx2_ASAP7_75t_L)
                        0.0385    0.0088    0.1771 v u_input/in_data[0]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
                                            0.1771   data arrival time
    
                                  0.0000    0.0000   clock core_clk (rise edge)
                                  0.0000    0.0000   clock source latency
         2   12.4999    0.0224    0.0090    0.0090 ^ core_clk (in)
         1    3.8992    0.0061    0.0132    0.0222 ^ delaybuf_22_core_clk/Y (BUFx12f_ASAP7_75t_L)
         1    4.0029    0.0055    0.0117    0.0339 ^ delaybuf_23_core_clk/Y (BUFx12f_ASAP7_75t_L)
         1    3.9052    0.0055    0.0120    0.0459 ^ delaybuf_24_core_clk/Y (BUFx12f_ASAP7_75t_L)
         1    4.0508    0.0056    0.0115    0.0575 ^ delaybuf_25_core_clk/Y (BUFx12f_ASAP7_75t_L)
         1    3.7704    0.0054    0.0116    0.0690 ^ delaybuf_26_core_clk/Y (BUFx12f_ASAP7_75t_L)
         1    3.8223    0.0055    0.0114    0.0804 ^ delaybuf_27_core_clk/Y (BUFx12f_ASAP7_75t_L)
         1    4.0390    0.0056    0.0115    0.0919 ^ delaybuf_28_core_clk/Y (BUFx12f_ASAP7_75t_L)
         1    2.8937    0.0050    0.0113    0.1031 ^ clkbuf_regs_0_core_clk/Y (BUFx12f_ASAP7_75t_L)
         4   21.8789    0.0169    0.0128    0.1159 ^ clkbuf_0_core_clk_regs/Y (BUFx12f_ASAP7_75t_L)
        10   39.7652    0.0272    0.0250    0.1409 ^ clkbuf_2_0_0_core_clk_regs/Y (BUFx12f_ASAP7_75t_L)
        16   18.6831    0.0153    0.0247    0.1656 ^ clkbuf_leaf_3_core_clk_regs/Y (BUFx12f_ASAP7_75t_L)
                        0.0178    0.0034    0.1690 ^ u_input/in_data[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                  0.0080    0.1770   clock uncertainty
                                  0.0000    0.1770   clock reconvergence pessimism
                                  0.0037    0.1807   library hold time
                                            0.1807   data required time
    -------------------------------------------------------------------------------------
                                            0.1807   data required time
                                           -0.1771   data arrival time
    -------------------------------------------------------------------------------------
                                           -0.0036   slack (VIOLATED)

Static IR drop
--------------

Drawn by ``scripts/ir_maps.py`` from signoff's ``ir/VDD_SW.voltage.csv`` and
``ir/VSS.voltage.csv`` of this run: VDD_SW worst 0.94 mV (0.13 %), VSS worst
1.08 mV (0.15 %) of 0.700 V, the highest node, which is the analysis voltage
signoff used, not the 0.63 V of the SS corner.

.. image:: tcc_slice_ir_VDD_SW.png
   :width: 100 %

.. image:: tcc_slice_ir_VSS.png
   :width: 100 %
