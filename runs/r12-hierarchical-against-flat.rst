r12: the matcher's timing model against flat timing of the die
==============================================================

Sign-off read the top at +51.8 ps of setup at SS in r11, and flat timing
of the whole die read +8.1 ps. The layout here is r11's, rebuilt from
commit 54e22fa, and both figures came out again. Sign-off's slack check
gave setup +51.761 ps (func, SS) and hold +9.615 ps (func, FF), and
``make flat-timing`` gave 8.1 and 9.1 ps.

Cause
-----

The gap is mostly one of scope. All ten worst flat setup paths end inside
the matchers, on ``u_umq.find_start[2]`` of each copy and on two SRAM
address pins. The top's timing never sees those paths, because the model
holds only the matcher's pins. The matcher's own flow report reads the same
8.1 ps, and the matcher's sign-off reads +24.7 ps (on ``find_start[4]``),
because sign-off extracts the wires afresh.

To compare like with like we added a model view to the flat timing check.
It times the top with the matcher's Liberty on the same top SPEF and
tabulates the slack of every register path through each matcher pin in both
views. On the flow's parasitics the model reads within -6.7 to +6.3 ps of
flat timing, and within 1.5 ps at the pins of least slack. The clock
latency in the model, the boundary wire, the derates on the shared clock
path and CRPR all agree (the worst top-to-matcher path has 22.5 ps of CRPR
flat and 23.4 ps in sign-off). The driving cell on the data inputs is not
counted into the arcs either. Models written with no ``set_driving_cell``
at all are byte for byte the present ones at SS, TT and FF, for the matcher
and for the top.

What the model does miss is sign-off's extraction. Its arcs are written
from the flow's SPEF of the matcher, which reads the matcher's cells about
5% more heavily loaded than sign-off's extraction (3.4 against 3.24 fF at
the first QN of the worst path). Against flat timing on sign-off's
parasitics of both levels, the present model is pessimistic for setup by
up to 29.1 ps and optimistic for hold by up to 26.4 ps at SS and 18.0 ps at
FF. Every pin where it reads more than 8 ps above flat has at least 74.7 ps
of hold slack at FF (150.9 ps at SS), and at the pins of least hold slack
the model is 1.7 ps pessimistic.

Port paths are a separate matter. The port budgets count from the mean
clock arrival at the registers, and the flat view takes that mean over the
matchers' registers as well. At FF the reference moves about 14 ps earlier,
so ``cpl_ready`` into ``u_collector.cpl_valid_q`` reads 9.1 ps flat and
22.8 ps in the model view. The scan pins, whose chains start and end inside
the matchers, differ by up to 33 ps. The comparison therefore cuts every
path from or to a top port.

Fix
---

The views SDCs of both levels now read the functional SDC without its two
``set_driving_cell`` lines, and stop if they don't find exactly two. The
written SDC of the matcher's views session holds 265 driving cells before
and none after, and the models did not change. A trial session wrote the
matcher's model from sign-off's extraction instead. That cut the optimism to
10.8 ps and matched flat timing within 0.2 ps at the worst setup pin and at
the two worst hold pins. It is not part of the flow, because sign-off's
matcher SPEF exists only after the matcher's whole sign-off run, and the top
is built before it. The hold optimism of the present model stays a known
limit.

``make flat-timing`` now also runs the model view at SS and FF and fails
when a pin's model slack exceeds its flat slack by more than 8 ps::

    SS setup pins=2776 untimed=600 model_minus_flat=-4.2/1.2 bound=8 over=0 unmatched=0 status=PASS
    SS hold pins=2776 untimed=600 model_minus_flat=-1.8/4.0 bound=8 over=0 unmatched=0 status=PASS
    FF setup pins=2776 untimed=600 model_minus_flat=-4.2/6.3 bound=8 over=0 unmatched=0 status=PASS
    FF hold pins=2776 untimed=600 model_minus_flat=-6.7/3.6 bound=8 over=0 unmatched=0 status=PASS
    model against flat: PASS

The 600 untimed pins are the 560 reserved request bits that no matcher
reads and the 40 scan pins. ``make flat-timing-selftest`` raises one pin's
setup slack in a copy of the model table by 1,000 ps, drops one pin, and
removes the table, and the comparison fails each time::

    over the bound: u_matcher_0/cfg_inject_prq
    flat timing: at SS the views list different pins: flat only u_matcher_0/cfg_inject_prq, model only
    flat timing: missing input: matcher pin table .../selftest/compare/missing/func_SS/boundary.tsv

Flat timing also joins the boundary nets when the matcher's SPEF has no net
for a pin that nothing inside reads, as sign-off's extraction writes it.
That is what let the check run on sign-off's parasitics (560 such pins).

Paths
-----

Worst flat setup at SS, flow parasitics. The top's timing has no such
endpoint, so the second column is the matcher timed alone on the same SPEF.

==========================================================  ======  =============
endpoint                                                    flat    matcher alone
==========================================================  ======  =============
``u_matcher_N/u_umq.find_start[2]``, N = 4, 3, 0, 7, 5,     8.1     8.1
6, 2 and 1 (eight paths)
``u_matcher_7/u_umq.g_key_sram[0].u_key.u_ram/addr_in[1]``  8.4     8.9
``u_matcher_2/u_umq.g_key_sram[0].u_key.u_ram/addr_in[1]``  8.9     8.9
==========================================================  ======  =============

Worst flat hold at FF, flow parasitics, against the model view at the same
endpoint. Nine are port paths, whose reference differs as described above.

==============================================================  ======  ==========
endpoint                                                        flat    model view
==============================================================  ======  ==========
``u_collector.cpl_valid_q`` (from ``cpl_ready``)                9.1     22.8
``u_host_in.u_buffer.port_data_q[62]`` (from ``hp_data``)       9.9     23.6
``u_matcher_2/second_data[36]``, SI (from ``scan_in``)          10.1    inside
``u_host_in.u_buffer.port_data_q[94]``                          10.3    24.0
``u_host_in.u_buffer.port_data_q[115]``                         10.7    24.4
``u_host_in.u_buffer.port_data_q[123]``                         10.8    24.5
``u_host_in.u_buffer.port_data_q[58]``                          11.0    24.7
``u_dispatcher.g_partition[4].header_data_q[66]``, SI           11.0    11.0
``u_host_in.u_buffer.port_data_q[53]``                          11.1    24.9
``u_host_in.u_buffer.port_data_q[100]``                         11.5    25.3
==============================================================  ======  ==========

On sign-off's parasitics the flat worst is 24.4 ps on ``find_start[4]`` of
every copy, against the matcher's sign-off +24.7 ps. Model views are timed
on the same top SPEF as the flat column beside them. "Present" is the
committed model and "sign-off RC" the model written from sign-off's
extraction.

.. table:: Matcher pins of least flat setup slack, SS (ps)

   ==============================  ======  =======  ======  =======  ===========
   pin                             flow RC          sign-off RC
   ------------------------------  ---------------  ----------------------------
   \                               flat    present  flat    present  sign-off RC
   ==============================  ======  =======  ======  =======  ===========
   ``u_matcher_6/post_data[87]``   55.7    56.0     63.2    51.7     63.2
   ``u_matcher_5/post_data[89]``   90.4    90.9     118.7   110.4    117.7
   ``u_matcher_5/post_data[85]``   98.7    99.2     108.8   104.2    108.8
   ``u_matcher_5/post_data[45]``   111.6   111.6    121.6   119.8    120.3
   ``u_matcher_5/post_data[81]``   114.0   114.5    130.2   121.3    129.7
   ``u_matcher_5/post_data[58]``   119.8   120.2    155.3   139.1    155.3
   ``u_matcher_5/post_data[67]``   124.1   124.5    144.0   133.8    143.7
   ``u_matcher_5/post_data[79]``   130.6   130.3    162.0   151.1    161.2
   ``u_matcher_6/post_data[90]``   131.2   131.7    151.7   137.1    152.0
   ``u_matcher_5/post_data[69]``   132.9   132.6    154.0   150.2    152.7
   ==============================  ======  =======  ======  =======  ===========

.. table:: Matcher pins of least flat hold slack, FF (ps)

   ==============================  ======  =======  ======  =======  ===========
   pin                             flow RC          sign-off RC
   ------------------------------  ---------------  ----------------------------
   \                               flat    present  flat    present  sign-off RC
   ==============================  ======  =======  ======  =======  ===========
   ``u_matcher_1/occ_prq[7]``      17.0    16.9     11.9    10.2     11.7
   ``u_matcher_1/occ_umq[8]``      17.6    17.5     13.3    11.5     13.2
   ``u_matcher_1/cpl_data[99]``    22.3    22.7     14.7    17.5     18.5
   ``u_matcher_1/occ_umq[7]``      26.9    27.1     21.4    22.2     24.6
   ``u_matcher_1/cpl_data[118]``   27.5    27.8     23.5    22.7     23.8
   ``u_matcher_1/cpl_data[105]``   27.6    27.5     22.4    21.1     22.4
   ``u_matcher_1/cpl_data[96]``    28.3    27.8     21.8    20.4     22.4
   ``u_matcher_1/occ_prq[9]``      28.9    28.6     21.3    22.1     21.2
   ``u_matcher_1/cpl_data[100]``   29.4    28.3     21.7    19.9     21.2
   ``u_matcher_1/occ_umq[9]``      30.0    30.2     22.0    22.0     21.6
   ==============================  ======  =======  ======  =======  ===========

Sign-off's own report agrees with the present model on sign-off's
parasitics: 51.8 ps at ``u_matcher_6/post_data[87]`` and 10.2 ps at
``u_matcher_1/occ_prq[7]``. The worst flat hold paths at FF are port paths
and top register paths. On sign-off's parasitics they read 6.0 ps (the
chain from the top's scan input into ``u_matcher_2/second_data[36]``, in
mode func) and 9.6, 10.1 and 10.6 ps on ``u_dispatcher.g_partition[4]``,
where sign-off reads 9.6, 10.1 and 10.7 ps.

Clock spread
------------

Over the die, register clocks spread by 88.4 ps at SS on the flow's
parasitics (78.4 ps on sign-off's), against 40.0 ps over the top's own
registers, which is what sign-off's 41 ps of skew counts. The north-row
matchers (``u_matcher_4`` to ``u_matcher_7``) are clocked 54 to 66 ps
before the top's mean, the south row 4 to 16 ps before. The top's tree
stage had balanced every matcher to 8 to 18 ps below the top's mean on
estimated wires, so the north row's offset arrives with routing. It costs
the bus into a north-row matcher setup and the buses out of it hold. The
worst bus, into ``u_matcher_6``, leaves its register 627 ps before it
reaches the pin and arrives 738 ps after the mean clock edge of the
matcher's registers, against the 550 ps budget. It meets at +55.7 ps
because the matcher's side takes 249 ps of the 562.8 ps left to it.

Not checked
-----------

* The top was not rebuilt on a model from sign-off's extraction, and no
  whole sign-off ran. The after columns above are model views on the r11
  layout.
* The bound holds on the flow's parasitics only. On sign-off's, even the
  model written from sign-off's extraction reads up to 10.8 ps above flat
  for hold, on ``u_matcher_5/post_data[52]``, ``[53]`` and ``[37]`` and
  ``u_matcher_6/cpl_data[84]``, each with at least 237 ps of slack. That
  residue was not traced.
* Shift mode was not compared, since the model is written in mode func.
