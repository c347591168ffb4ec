r16: the release 1.1 ECO on the routed 1.0 top
==============================================

Release 1.1 changes the send classification from "rendezvous above the
threshold" to "rendezvous from the threshold up". We made it as an ECO on
the top's final 1.0 database (build/tme_top/6_final.odb of r15, rebuilt
byte for byte from the same commit: the netlists, DEF and SPEF of a second
clean build had the same SHA-256). The stage is flow/tme_top/eco_1_1.tcl,
and these are the trials that shaped it, all on that database.

The patched top synthesized to 18,955 cells against 1.0's 18,996, with
every register of the same name and polarity. The cone script found the
five changed registers, 87 gates and 73 leaves, and the stage found the
same five registers in the 1.0 database before changing anything::

    eco_cone: 159 sources, 5 changed register pins, 87 gates, 87 nets, 73 leaves (0 ports)
    eco: 5 changed register pins, alike in the start database and the cone
    eco: 61 gates of the old cone removed
    eco: 87 gates of the new cone added

A first rule for the changed registers, "everything that the threshold
register reaches", also took the threshold register itself, whose enable
holds it through its own output (37 pins). The rule is now "what the
threshold and the port register both reach", which is exactly the compare's
fan-out.

Trials
------

=====  ======================================  ================================================  ===========================
trial  change                                  result                                            decision
=====  ======================================  ================================================  ===========================
1      new gates legalized, global route       stopped on 13 congestion markers that the 1.0     clear the marker category
                                               database had kept from its own first iterations   before routing
2      as 1, markers cleared                   0 router violations, but setup -335.9 ps at the   size the new cone
                                               five registers after extraction (TNS -1,145 ps)
3      the router's repair with every start    setup +7.3 ps placed, but 406 start cells          own sizing of new gates
       cell set dont_touch                     resized, 670 buffers inserted, and 23 start
                                               cells moved by legalization
4      new gates alone, SLVT then the best     setup +52.4 ps placed, 0 router violations,       kept
       swap on the worst path, repeated        +64.4 / +10.3 ps after extraction
=====  ======================================  ================================================  ===========================

Trial 2's worst path ran from ``u_host_in.u_buffer.port_data_q[95]``
through about twenty small RVT gates of the compare to bit 124 of a send
queue entry, 1,362 ps of data path with the port register clocked 112 ps
later than the queue::

    u_send_engine.u_queue.storage[1][124]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1916.4 2252.4 -335.9 (VIOLATED)

The 1.0 compare had the same structure but had been sized by the flow's
repair along with the rest of the top. In trial 4 every new gate moved to
SLVT at its own drive, which gave +14.7 ps on placed wires, and one swap on
the worst path gave +52.4 ps, past the 20 ps that the stage aims for.

Result
------

The final trial's database is what ``make final-eco`` builds. On the flow's
own extraction at SS and FF:

============================================  ==============  ==============
figure                                        1.0 (start)     1.1
============================================  ==============  ==============
worst setup slack, top                        +64.4 ps        +64.4 ps
worst hold slack, top                         +10.3 ps        +10.3 ps
setup slack at the five changed registers     +126.9 ps       +154.8 ps
hold slack at the five changed registers      +32.3 ps        +22.2 ps
cells (fillers aside)                         53,086          53,112
router violations                             0               0
============================================  ==============  ==============

The new gates went into the south strip beside the send engine and the host
port. In the window around their first places (x 292.9 to 380.0 um, y 0 to
33.0 um) fillers held 144,492 free sites against the 426 that the gates
need, and no gate landed more than 7.6 um from its first place.

On this database sign-off's frozen check passed with no change to ports,
pins, pin order, outline, clock tree or placement, the 61 excepted cells
aside (cells_added 87, cells_removed 61, cells_moved 0, nets_rerouted 263),
and equiv and rtl proved all 9,828 registers and 277 outputs equal to the
resynthesized netlist and the patched RTL. The whole sign-off of 1.1 is r17.
