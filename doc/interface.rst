======================================
Glaze-BRX Interface Specification
======================================

1 Ports
=======

The macro's ports are listed below. Bus bits are numbered from 0 at the
least significant bit. The edge, pin and clock of each port are given in
section 3 of the Glaze-BRX Integration Notes, and its budget in section 6.

==================  =====  =====  =====================================================
Port                Dir    Width  Function
==================  =====  =====  =====================================================
rx_clk              in     1      Datapath clock, 143.36 MHz
cfg_clk             in     1      Register chain clock, 50 MHz
rx_rst_n            in     1      rx_clk domain reset, active low
cfg_rst_n           in     1      cfg_clk domain reset, active low
scan_en             in     1      Scan shift enable
test_mode           in     1      Test mode: resets from pins
scan_in             in     8      Scan chain inputs
scan_out            out    8      Scan chain outputs
smpN_valid          in     1      Sample valid (N = 0, 1)
smpN_ready          out    1      Sample ready
smpN_i, smpN_q      in     12     Sample, two's complement
smpN_start          in     1      First sample of a burst
smpN_end            in     1      Last sample of a burst
smpN_profile        in     4      Burst profile, read with start
byteN_valid         out    1      Byte valid
byteN_ready         in     1      Byte ready
byteN_data          out    8      Byte
byteN_erasure       out    1      Byte is erased
byteN_cw_start      out    1      First byte of a codeword
byteN_cw_end        out    1      Last byte of a codeword
byteN_timestamp     out    24     Burst timestamp
w_req_valid         in     1      Request strobe from the west
w_req_write         in     1      1 for a write
w_req_hop           in     3      Hop count
w_req_addr          in     8      Word address
w_req_wdata         in     32     Write data
w_rsp_valid         in     1      Response strobe from the west
w_rsp_error         in     1      Response error
w_rsp_rdata         in     32     Read data
e_req_*, e_rsp_*    out    as w   Chain outputs to the east
w_ts                in     24     Mini-slot timestamp from the west
e_ts                out    24     Timestamp to the east
==================  =====  =====  =====================================================

Both clocks run without stopping in functional operation, each within 0.1%
of the rate in the table.

2 Sample Streams
================

A sample is transferred in a cycle of rx_clk with ``smpN_valid`` and
``smpN_ready`` both high. ``start`` marks a burst's first sample and ``end``
its last, and a one-sample burst carries both. ``profile`` is read with
``start``. Each channel holds up to two samples and issues one per 28-cycle
symbol period. ``smpN_ready`` is low while the buffer is full, which happens
only when samples arrive faster than one per symbol period, or during the M
flush slots after a burst end. A front end that delivers at most one sample
per symbol period and leaves M symbol periods between bursts therefore never
sees ``smpN_ready`` low outside reset. The front end may lower
``smpN_valid`` or change the sample in any cycle without a transfer. A
sample without ``start`` outside a burst is accepted and discarded once it
is the oldest sample held and no burst is open or in its flush, without
using a slot. A ``start`` inside an open burst is ignored.

Channel 0 issues at the fifth rx_clk edge that samples ``rx_rst_n`` high and
at every 28th edge after it, and channel 1 fourteen edges after channel 0. A
sample is issued at the first issue edge of its channel after the edge that
accepted it, once the samples ahead of it and the previous burst's flush are
done.

Apart from the MAC lanes, which they use in fixed slots, and the register
port, the two channels share no state that traffic can change. Both channels
can accept a sample in the same cycle. The bytes of one channel, and the
cycles in which its ``smpN_ready`` and ``byteN_valid`` change, never depend on
the other channel's samples or byte stream.

3 Byte Streams
==============

A byte is transferred in a cycle of rx_clk with ``byteN_valid`` and
``byteN_ready`` both high. While ``byteN_valid`` is high and ``byteN_ready``
low, every output of the stream holds its value. The bytes of a burst are
the burst's decided bits, most significant bit first, with the last byte
padded with zero bits, cut into codewords of the profile's length, of which
the last may be shorter. ``cw_start`` and ``cw_end`` mark each codeword's
first and last byte (both on a one-byte codeword), ``erasure`` marks a byte
with any bit from an erased symbol, and ``timestamp`` is the burst
timestamp on every byte. Bytes leave one codeword at a time, once the whole
codeword has been packed. ``byteN_valid`` can fall between two bytes of one
codeword, for example when a packer write to the byte memory takes the cycle
of a read, so a receiver must not expect a codeword's bytes in consecutive
cycles.

The burst timestamp is ``w_ts`` as sampled at the edge that issues the
burst's first sample, which is the value ``e_ts`` takes at that edge. For
example, with ``rx_rst_n`` sampled high from edge 1, a burst's start sample
accepted at edges 5 to 32 on channel 0 with nothing ahead of it is issued at
edge 33, and its bytes carry the ``w_ts`` value sampled at edge 33.

When a burst overflows the symbol store (section 6.4), the stream carries a
prefix of the burst's bytes, and the codeword that was open when symbols were
dropped is completed to its full length with erased bytes. The bytes packed
before the drop keep their own erasure flags. A hit on a dropped symbol
erases no stored symbol. If every bit packed before the drop already lies
in a complete codeword, no codeword is open, and the burst's bytes end with
that codeword. How many symbols precede the drop
depends on when ``byteN_ready`` was low.

4 Register Chain
================

4.1 Requests and responses
--------------------------

A request is a one-cycle strobe on ``w_req_valid`` with its fields. It
leaves on ``e_req_`` two cfg_clk cycles later with the hop count decremented,
unless the hop count was 0, in which case this instance takes it and nothing
leaves on ``e_req_``. A response is a one-cycle strobe on ``w_rsp_valid`` and
leaves on ``e_rsp_`` one cycle later. This instance sends its own response on
``e_rsp_`` in the first cycle in which no response from the west leaves, so
a passing response is never lost and never reordered behind a local one.

The controller at the west end keeps one request outstanding and receives
responses at the east end. A request whose hop count reaches past the last
instance leaves the row on ``e_req_`` and is never answered, so the
controller must keep the hop count below the row length and use a response
timeout.

A taken request is answered after the clock crossing, and its response leaves
on ``e_rsp_`` within 16 cfg_clk cycles of the edge at which the request was
sampled on ``w_req_``. A request taken while this instance's cfg_clk logic is
in reset or still busy with an earlier request is answered with ``error``
set on ``e_rsp_`` two cfg_clk cycles after the request was sampled, or later
behind passing responses, and has no effect. A request that reaches the
registers while the rx_clk domain is in reset, or is about to enter it, is
answered with ``error`` set and has no effect. An access to an unmapped
address, a write to a read-only register and a read of a coefficient beyond
TAPS are answered with ``error`` set and have no effect. Read data of an
erroneous response, and of every write response, is 0.

A request that arrives while the acknowledge of the previous one is still
returning to idle is held and performed once the handshake is idle, not
refused. At the specified clock rates this cannot happen with one request
outstanding, but it can after a cfg_clk reset. A coefficient read abandoned
by a cfg_clk reset still completes on the rx_clk side, and the next request
waits for it. The abandoned read is never answered.

4.2 Registers
-------------

Registers are 32-bit words at 8-bit word addresses. Bits not listed read 0
and ignore writes. No register has a read side effect. The rx_clk reset sets
every register to its reset value. The channel registers are given for
channel c at base B = 0x10 + 0x10 c.

=========  ==========  ======  =======  =============================================
Address    Name        Access  Reset    Fields
=========  ==========  ======  =======  =============================================
0x00       ID          RO      see      [31:16] 0x4252, [15:8] layout revision (see below), [7:0] TAPS
0x01       STATUS      W1C     0        [0] channel 0 overflow, [1] channel 1 overflow (set wins over a clear in the same cycle)
0x02       SCRATCH     RW      0        [31:0] free for software
B+0        CTRL        RW      see      [2:0] M, [7:4] step, [11:8] shift_P, [15:12] shift_V, [16] enable_P, [17] enable_V
B+1        GUARD       RW      see      [7:0] leading guard L, [23:16] trailing guard T
B+2        THRESH      RW      see      [7:0] thr_P, [15:8] thr_V, unsigned 4.4
B+3        AVGINIT     RW      see      [15:0] initial A_P, [31:16] initial A_V
0x30+p     PROFILE     RW      0xFF00   [2:0] modulation, [15:8] codeword length
0x40+k     COEF0       RO      see      channel 0 tap k: [15:0] I, [31:16] Q
0x60+k     COEF1       RO      see      channel 1 tap k: [15:0] I, [31:16] Q
=========  ==========  ======  =======  =============================================

The ID register's bits [15:8] give the layout revision, so that software can
tell a metal revision from the base layout, and one base layout from
another, as in the following table.

=========  ===========================  ===============
Release    Layout                       ID [15:8]
=========  ===========================  ===============
up to 1.3  base layouts                 0x01
1.4        metal revision of 1.3        0x02
1.5        base layout                  0x03
=========  ===========================  ===============

Release 1.5 is the next base layout. Its RTL carries release 1.4's change
as a constant and reads 0x03. That RTL is the design's current RTL. Release
1.4 is the signed-off release until release 1.5 is signed off.

The reset values are CTRL 0x0003_4482 (M = 2, step 8, shift_P 4, shift_V 4,
both enables set), GUARD 0x0004_0004, THRESH 0x0000_3040 (thr_P 4.0, thr_V
3.0) and AVGINIT 0x0400_0100. The coefficient reset value is that of a burst
start with M = 2.

Some writes are limited as they are stored, and read back as stored: a guard
above 200 is stored as 200, a threshold below 17 as 17, a modulation above 4
as 4, and a codeword length below 16 as 16.

STATUS and the coefficients are the only registers that the design changes
itself. A STATUS read returns the bits as they stand in the cycle of the
access, so an overflow that occurs while the read is pending may or may not
be seen by it, and it is never lost. The other registers change only by
writes, and only one access is performed at a time.

4.3 When writes take effect
---------------------------

CTRL, GUARD, THRESH, AVGINIT and the profile entry are latched for each
burst when its first sample is issued, so a write takes effect at the next
burst of that channel and never changes a burst in progress. A write whose
response has returned before the burst's first sample is accepted on
``smpN_`` applies to that burst. A write that completes after the first
sample is issued applies to the next burst. In between, either outcome is
allowed.

4.4 Coefficient reads
---------------------

A coefficient read returns the I and Q pair of one completed slot, read in a
cycle in which the channel's lanes write no coefficient. While the channel
adapts, the value returned is any one that the coefficient held while the
request was pending, and a testbench must accept exactly that set. Each read
samples one tap on its own, so reads of two taps of one channel may return
values from different slots. A read of one channel is not delayed or
changed by the other channel's adaptation.

4.5 Requests that meet
----------------------

The controller keeps one request in the row at a time, so requests never
meet at an instance, and a request and a response that pass through an
instance in the same cycle do not affect each other. A request and a
design update that meet on one register are resolved as given in sections
4.2 to 4.4, and a request that meets a reset as given in section 6.

A controller that sends a request before the previous response has arrived
breaks this rule. The chain still forwards every request unchanged. An
instance that is still busy refuses a request for it with ``error`` set as
given in section 4.1, and that answer can leave before the answer to the
earlier request. Two refusals that wait in one instance behind a passing
response can merge into one. The number and order of the responses are then
not specified.

5 Timestamp Chain
=================

``e_ts`` is ``w_ts`` registered once on rx_clk. The register has no reset,
so the chain runs through either reset.

6 Resets
========

6.1 rx_clk domain reset
-----------------------

The reset acts at the third rx_clk edge that samples ``rx_rst_n`` low, and
it ends at the third edge that samples the pin high. Until it acts, the
ports work as usual, so a sample accepted up to that edge is discarded with
the rest, and a byte transferred up to it has left the macro. From that edge
up to the fourth edge that samples the pin high, ``smpN_ready`` and
``byteN_valid`` are low and no sample is accepted.

Every burst, stored symbol and byte in flight is discarded. A codeword whose
bytes were leaving is cut without ``cw_end``, and the receiver must drop
it. The registers and the coefficients return to their reset values.
``e_ts`` keeps following ``w_ts``. Requests are still taken and answered
with ``error`` set. The first sample accepted after the reset must carry
``start``. An access in the first cycle after the reset has been released
behaves as any access: it is answered with ``error`` set only if it reached
the registers while the domain was still in reset.

6.2 cfg_clk domain reset
------------------------

A request for this instance that is sampled on ``w_req_`` at any cfg_clk
edge from the second edge that samples ``cfg_rst_n`` low up to the third
edge that samples it high is refused with ``error`` set as given in section
4.1 and has no effect. A request taken before that and not yet answered is
abandoned without a response, and its access may or may not have taken
effect, so the controller's timeout covers it. Its access can take effect
even after an rx_clk reset that follows it. Throughout the reset the chain
keeps forwarding requests and responses. The registers and the datapath are
not affected. From the fourth edge that samples the pin high, the instance takes
requests again once any handshake in flight has returned to idle.

6.3 Both resets
---------------

Each reset acts on its own domain as above, and neither needs the other, so
they can be asserted and released in any order. A reset acts only while its
clock runs, and a reset pulse must last at least three cycles of its clock.

6.4 Overflow
------------

The symbol store holds at most 255 words. A burst's header word is written
only if 252 words or fewer are stored, and otherwise the whole burst is
dropped and produces no bytes. A symbol is written only if 253 words or fewer
are stored. Otherwise a truncation marker takes its place, which always
fits, and the rest of the burst is dropped. The bytes of a truncated burst
are packed as usual up to the marker. A partial last byte is padded with
zero bits and marked erased, and the open codeword is then completed to the
profile's length with erased zero bytes. In both cases the channel's STATUS
bit is set, and it stays set until software writes 1 to it. The next burst
is processed normally.

6.5 Power-up
------------

The chain stage has no reset, so after power-up ``e_req_`` and ``e_rsp_``
carry arbitrary values until the chain has been flushed from the west. In a
row of N instances whose west end holds ``w_req_valid`` and
``w_rsp_valid`` low, ``e_req_valid`` at the east end is defined from the
2N-th cfg_clk edge and ``e_rsp_valid`` from the (2N+1)-th. An instance can
see an arbitrary request in that time. If both resets are asserted from
power-up, with both clocks running, for at least 2N+1 cfg_clk cycles, every
such request is refused or abandoned, any register it reached is restored by
the rx_clk reset, and its only trace is an arbitrary response at the east end
before the (2N+1)-th edge.
