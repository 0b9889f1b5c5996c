Khojak-PCG interface
====================

The block solves one bundle-adjustment window at a time. The linearization
engine loads the window through the load stream on the west edge, the block
solves it, and the solution and a status packet leave through the result stream
on the east edge to the state-update engine. This document gives everything that
is visible at the ports, so that a testbench can be written from it. The
arithmetic and its order are in the specification, section "Arithmetic".

Ports
-----

=============  ===  =====  =====================================================
Port           Dir  Width  Function
=============  ===  =====  =====================================================
``clk``        in   1      core clock, 851 ps (1.175 GHz grade) or 800 ps
                           (1.25 GHz grade) in function, 10 ns in scan shift
``rst_n``      in   1      synchronous reset, active low
``ld_valid``   in   1      load stream: beat offered
``ld_ready``   out  1      load stream: beat accepted
``ld_data``    in   256    load stream: beat
``ld_last``    in   1      load stream: last beat of a packet
``res_valid``  out  1      result stream: beat offered
``res_ready``  in   1      result stream: beat accepted
``res_data``   out  256    result stream: beat
``res_last``   out  1      result stream: last beat of a packet
``scan_en``    in   1      scan shift enable, also the register clock gates' test enable
``scan_in``    in   16     scan chain inputs
``scan_out``   out  16     scan chain outputs
=============  ===  =====  =====================================================

All inputs are sampled and all outputs change on the rising edge of ``clk``.
The block comes in two speed grades from one layout, which differ only in the
functional clock period. Ports, packets, handshake and every count of cycles in
this document are the same at both.
``scan_en`` must be low in functional operation. Before the scan chains are
stitched, ``scan_out`` is tied low. While ``scan_en`` is high the memories get
no clock edge, so a scan shift leaves their contents alone. The registers
hold whatever the shift left in them, so a scan test must be followed by a
reset, and then, as after any reset, a window is loaded in full.

Handshake
---------

A beat transfers on a rising edge at which valid and ready are both high. The
block keeps ``res_valid`` high and ``res_data`` and ``res_last`` stable from the
cycle it offers a beat until that beat transfers. ``ld_ready`` and
``res_valid`` are register outputs and never depend combinationally on
``ld_valid`` or ``res_ready``. The load stream may drop ``ld_valid`` at any
time and the result stream may hold ``res_ready`` low for any number of cycles.

``ld_ready`` is high whenever the block is out of reset and not solving. It
goes low on the edge that accepts the last beat of a start packet and rises
again on the edge that transfers the status beat. The block never stalls the
load stream while it loads, so a window of 3,047 beats loads in 3,047 cycles
when ``ld_valid`` stays high.

Load packets
------------

Every packet begins with a header beat whose bits 7:0 give its type. A data
packet follows its header with a fixed number of payload beats, set by the
configuration. ``ld_last`` marks the final beat of every packet. Bits that no
table names are reserved: the sender drives them low and the block ignores them.

====  ====================  =====================================
Type  Packet                Payload beats
====  ====================  =====================================
0x01  configuration         none (the header carries the fields)
0x02  coupling blocks       9 W, with W = ceil(O / 4)
0x03  landmark inverses     L
0x04  camera blocks         6 C
0x05  right-hand side       C
0x06  observation list      W
0x07  start                 none
====  ====================  =====================================

Here C, L and O are the camera, landmark and observation counts of the
configuration. A full window (C = 32, L = 256, O = 1,024) takes 2,304 coupling
beats, and the seven packets come to 3,047 beats.

Configuration header
~~~~~~~~~~~~~~~~~~~~

=======  ========================================================
Bits     Field
=======  ========================================================
7:0      0x01
23:16    camera count C, 1 to 32
40:32    landmark count L, 1 to 256
58:48    observation count O, L to 1,024
79:64    iteration cap, 0 to 65,535
127:96   tolerance ``tol`` (binary32), 0 <= tol < 1
=======  ========================================================

A configuration packet starts a new window: it discards every data packet
received before it. The start packet ends the window's loading, after which
the block forgets the configuration and the data packets it received, so the
next window begins with a configuration packet and all five data packets
again. A configuration whose counts or tolerance lie outside these
ranges (a NaN or negative ``tol`` included) is recorded as an error, which is
reported at the start packet. A ``tol`` of -0 counts as zero, and a subnormal
``tol`` as a zero of its sign, so a negative subnormal such as 0x80000001 is
accepted like -0.

Data packets
~~~~~~~~~~~~

Floats are binary32, and element n of a beat or word lies in bits
32n+31:32n. Each data packet may be sent once or several times after the
configuration, in any order; the last copy wins.

*Coupling blocks.* Observation o has a 6x3 coupling block E_o. Three triads of
memory hold one column each: triad k (k = 0, 1, 2) is the 768-bit word
sequence whose word a holds column k of the observations 4a to 4a+3, with
E_{4a+h}[r][k] at float 6h + r. Each triad is split into three 256-bit parts.
Payload beat n carries part s = n mod 9 - 3k of triad k = (n mod 9) div 3, word
a = n div 9. Words past the last observation may hold anything.

*Landmark inverses.* Payload beat j carries the symmetric 3x3 inverse of
landmark j by its six distinct entries c00, c01, c02, c11, c12, c22 as floats 0
to 5. Bits 255:192 are ignored.

*Camera blocks.* Payload beats 6i to 6i+2 carry the 768-bit word of the 6x6
symmetric camera block B_i, beats 6i+3 to 6i+5 that of its block-Jacobi inverse
M_i^-1, each as three 256-bit parts, lowest first. A word holds the upper
triangle row by row: (0,0), (0,1), ... (0,5), (1,1), ... (1,5), (2,2), ...
(5,5) as floats 0 to 20. Bits 767:672 are ignored.

*Right-hand side.* Payload beat i carries b_i[0] to b_i[5] as floats 0 to 5. Bits
255:192 are ignored.

*Observation list.* Payload beat a carries list entries 4a to 4a+3 in bits
31:0, entry 4a+h in bits 8h+7:8h. An entry holds the camera index in bits 6:0
and the last-of-landmark flag in bit 7. The list is in landmark order: the
observations of landmark j follow those of landmark j-1, and the last of them
carries the flag. Entries at and past O are ignored.

Start packet
~~~~~~~~~~~~

A single header beat with type 0x07. On it the block checks the window:

* a valid configuration was received, and no packet error occurred since;
* all five data packets were received after the configuration;
* exactly L flags among the O list entries, a flag on entry O-1, and every
  camera index below C.

If every check holds, the block solves. Otherwise it returns only a status
packet with the code ``CONFIG_ERROR``, whose check field (release 1.1) names
every check that failed.

Packet errors
~~~~~~~~~~~~~

A header with an unknown type, a data packet before any configuration, a
packet whose ``ld_last`` comes on another beat than its length gives, and a
start packet longer than one beat are packet errors. The block writes at most
the expected number of payload beats, ignores the rest of the packet until
``ld_last``, and reports the error at the next start packet. A later
configuration packet clears the error.

A start packet longer than one beat acts at its last beat, where ``ld_ready``
drops, and reports its own packet error there, so the window returns
``CONFIG_ERROR`` with bit 5 set. A configuration packet longer than one beat is
applied from its header, and its extra beats are a packet error that it does
not clear.

Result packets
--------------

The solution packet comes first, with one beat for each configured camera in
camera order, and ``res_last`` on the beat of camera C-1. The status packet
follows as a single beat with ``res_last`` high. After a configuration error
only the status packet is sent. Bits of a result beat that no table names are
zero.

Solution beat:

=======  ========================================
Bits     Field
=======  ========================================
191:0    x_i[0] to x_i[5], floats 0 to 5
247:240  camera index i
255:248  0x01
=======  ========================================

Status beat:

=======  ========================================================
Bits     Field
=======  ========================================================
3:0      status code
12:4     check field, for ``CONFIG_ERROR`` only (release 1.1)
31:16    iterations completed
63:32    delta_0, the starting r . z
95:64    the last delta computed (delta_0 after zero iterations)
127:96   solve cycles, the rising edges after the one that takes
         the start beat, up to and including the one that raises
         ``res_valid`` with the first solution beat
159:128  cycles of the longest iteration, the longest span from
         one r . z result to the next over completed iterations
         (0 if none completed)
167:160  lane count (the ``LANES`` parameter)
255:248  0x02
=======  ========================================================

The cycle fields and the lane count are not part of the bit-exact result.
After a configuration error the fields other than the code, the check field
and the lane count are zero. The check field is zero with every other status
code. Release 1.0 leaves bits 15:4 zero.

Check field
~~~~~~~~~~~

Release 1.1 reports each check of the start packet in a bit of its own, so
that the linearization engine can tell which one a window failed. A bit is set
when its check failed:

===  =================================================================
Bit  Failed check
===  =================================================================
4    no valid configuration: none since the last start packet or
     reset, or the last one had a field out of range
5    a packet error since the configuration (or since the last start
     packet or reset, if there was none)
6    coupling blocks not received since the configuration
7    landmark inverses not received since the configuration
8    camera blocks not received since the configuration
9    right-hand side not received since the configuration
10   observation list not received since the configuration
11   the observation list's flags: not exactly L flags among the O
     entries, or no flag on entry O-1
12   a camera index of C or above in the observation list
===  =================================================================

A data packet counts as received when all of its payload beats arrived after
the configuration with ``ld_last`` on the last one. Without a configuration
no data packet counts, so bits 6 to 10 are all set. Bits 11 and 12 are set
only while bit 10 is clear, and judge the payload beats of the last
observation-list packet that wrote any. A later copy of the list that ends
early is therefore judged on its own beats, and sets bit 11 beside the packet
error. A list packet that ends on its header is a packet error as well, but
it writes no entry, so bits 11 and 12 still judge the list before it. For
example, a window that misses only its right-hand side returns the status word
0x0202 in bits 15:0, and a window loaded in full whose list has a camera index
of 20 with C = 16 returns 0x1002.

After a configuration with a field out of range, bit 4 is set and every packet
still ends at ``ld_last``. If only ``tol`` is out of range, bits 5 to 12 judge
the window as after a valid configuration. If a count is out of range, bits 5
to 12 are not specified, because the expected packet lengths derive from that
count.

Status codes
~~~~~~~~~~~~

====  ===================  ====================================================
Code  Name                 Meaning
====  ===================  ====================================================
0     ``CONVERGED``        delta fell to (tol x tol) x delta_0 or below
1     ``ITERATION_CAP``    the iteration cap was reached
2     ``CONFIG_ERROR``     the window failed a check at the start packet
3     ``NOT_FINITE``       a delta, p . q, alpha or beta was a NaN or infinite
4     ``ZERO_CURVATURE``   p . q was zero in the first iteration
5     ``BREAKDOWN``        a delta or p . q was below zero
6     ``PRECISION_LIMIT``  delta' fell below 2^-100 with the threshold below
                           it, or p . q was zero after at least one
                           completed iteration
====  ===================  ====================================================

The order of the tests and what the solution holds when each one ends the
solve are given in the specification, section "Stop rule".

``PRECISION_LIMIT`` ends a solve at the floor of 2^-100 on delta', or on a
zero p . q after at least one completed iteration. The floor lies well above
the range where the products of the dot products flush. Whenever the threshold
(tol x tol) x delta_0 lies below 2^-100 (tol = 0, tol below 2^-63, or delta_0
below 2^-100 / (tol x tol), about 8e-19 at tol = 1e-6), the first delta' below
2^-100 ends the solve. It ends with ``CONVERGED`` if that delta' lies at or
below the threshold, and otherwise with ``PRECISION_LIMIT``, even where
binary32 could have gone on to the threshold. After ``PRECISION_LIMIT`` the
solution holds x of the last completed iteration, and the status beat carries
that iteration's count and delta'. A system that turns singular in a later
direction ends the same way, with a zero p . q.
The state-update engine should compare the last delta over delta_0 with the
ratio it would accept and take the result as converged only when it is at or
below it. ``ZERO_CURVATURE`` comes only after zero iterations, where x is zero
and the window has failed.

Reset
-----

``rst_n`` is sampled by a register beside the load pins (the first reset
stage), which feeds a second, local stage in every unit. Counting from the
rising edge e0 that first samples ``rst_n`` low:

* transfers on e0 and e1 can still complete, and belong to the window that the
  reset aborts;
* ``ld_ready`` and ``res_valid`` are low from e1 on, because they are cleared
  from the first stage;
* all other control state is cleared on e2 and every later edge while the
  reset lasts.

After ``rst_n`` is sampled high again on edge f0, ``ld_ready`` rises on f1 and
the first beat can transfer on f2, when the logic behind the port has left
reset. No beat transfers while the logic behind a port is in reset.

A reset aborts both streams and forgets the window. The memories keep their
contents, but the load port forgets which packets it has received, so a new
window must be loaded in full. The neighbours must follow these rules:

* the linearization engine treats every beat up to and including e1 as part of
  the aborted window, and restarts with a configuration packet once
  ``ld_ready`` is high again;
* the state-update engine discards everything received since the last status
  packet it accepted, including a complete solution packet, because a reset
  between the solution and its status leaves that solution without one.

Order where requests meet
-------------------------

* Two scatters to one camera can be in flight together. Their updates of q
  apply in observation-list order, as in the specification's arithmetic, so
  the result does not depend on timing.
* A data packet sent twice overwrites the first copy word by word.
* Loading and solving never overlap, because ``ld_ready`` is low from the start
  beat to the status beat.
* A configuration packet in the middle of a window starts a new window.
