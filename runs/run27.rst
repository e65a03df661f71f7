Run 27: census of the long paths at 833 ps
==========================================

The 1.2 GHz grade starts from release 1.2's RTL (``rtl/`` with the bank arbiter patch of release 1.1). Before
changing it we timed it at the grade's period. ``make census-1200`` synthesizes that RTL against
``constraints/func_1200.sdc`` (833 ps, 28 ps setup uncertainty, 5% OCV), places it with the released floorplan
and settings through scan stitching, and times every endpoint at the slow corner on placement parasitics with
ideal clocks, as the flow's own placement report does. ``scripts/path_census.py`` then sorts the endpoints into
classes by where their worst path starts and ends.

Synthesis gave 52,161 cells (release 1.2: 52,054 at 941 ps) and estimated the clock missed by 17 ps::

    Note: [FLOW-040] 52161 cells, 8635 of them registers, area 21636.0; the clock of 833 ps is missed by 17 ps, by an estimate of the layout

The placed design, scan flops and clock gates in::

    timing place_detail: setup WNS -56.9 ps (worst slack -56.9), TNS -1286.9 ps, hold worst slack 9.0 ps (ideal clocks, slow corner)

Classes
-------

Of 25,651 timed endpoints, 65 fail, with a total negative slack of -1,286.6 ps. The table counts, for each
class, the failing endpoints and those within 5% of the period (+41.6 ps), since the clock tree and the routed
wires will take some of that margin.

.. list-table::
   :header-rows: 1

   * - Class
     - What lies between
     - Failing
     - Within 5%
     - Worst (ps)
     - TNS (ps)
     - Stages
   * - grant_to_branch_state
     - bank arbiter's grant register, read_hit as the OR of 12 banks' grants, retry and replay, the VC
       round-robin of the packet start, the credit adder and the queue state of the branch
     - 60
     - 286
     - -56.9
     - -1,208.1
     - 28
   * - grant_to_egress
     - grant, read crossbar select and read_hit, egress data register
     - 1
     - 35
     - -41.4
     - -41.4
     - 10
   * - release_to_admission
     - reclaimer's release ports, per-VC count of releases, 12-bit reference count update
     - 3
     - 13
     - -19.7
     - -27.7
     - 25
   * - event_counters
     - 32-bit event counter increment in the core registers
     - 1
     - 2
     - -9.4
     - -9.4
     - 20
   * - head_to_admission
     - ingress head flit, reference, slot and free counts of the admission
     - 0
     - 41
     - +1.1
     -
     - 22
   * - request_to_arbiter
     - branch's read request, read round-robin, row compare, grant register
     - 0
     - 13
     - +8.7
     -
     - 16
   * - branch_queue
     - descriptor queue front, packet start, store read order
     - 0
     - 7
     - +12.8
     -
     - 20
   * - grant_to_queue_store
     - grant, read_hit, descriptor store write enable
     - 0
     - 1
     - +17.8
     -
     - 24
   * - arbiter_group
     - lost-read group, read round-robin, row compare, grant
     - 0
     - 9
     - +25.2
     -
     - 17
   * - grant_to_clock_gates
     - grant, enables of the branch slices' clock gates
     - 0
     - 6
     - +30.5
     -
     - 23
   * - reclaimer_counts, free_map, ingress_write
     - reference count planes and freed cells, free map search, write bank and row
     - 0
     - 8
     - +31.4
     -
     - 15 to 22

The SRAM outputs are not among them. The bank's read data reaches the egress registers with more than 41.6 ps
to spare at every branch.

The admission loop, timed on its own from the admission's registers to its free-cell count, has +41.6 ps::

    # admission_loop	41.6	u_admission.outstanding[3][2]$_SDFF_PP0_/QN	u_admission.free_count[9]$_SDFF_PP0_/D

Slack of every endpoint, in 25 ps bins::

        -75 to -50      4
        -50 to -25     15
          -25 to 0     46
           0 to 25    241
          25 to 50    285
          50 to 75    619
         75 to 100   1338
        100 to 125    969
        125 to 150    986
        150 to 175   1107
        175 to 200    877
        200 to 225    914
        225 to 250    993
            >= 250  17257

Cause
-----

Nearly every failing endpoint is one class. A branch issues a read every cycle before it knows whether the read
before it was granted, and the grant decides at once what the branch does next: a lost read is issued again and
the one behind it dropped, and only a fresh cycle may start a packet. The grant register stands in the bank
slice, so its bit crosses the die and is ORed over the twelve banks before the branch's whole next-state logic
sees it. The worst path spends 250 ps reaching read_hit and 480 ps after it::

     1   17.9  100.3   53.3  164.1 ^ _062634_/Y (AND2x2_ASAP7_75t_SL)
     1    5.9   43.2   86.6  250.7 ^ _071281_/Y (AND3x2_ASAP7_75t_SL)
    ...
    22   24.1   21.7    8.6  353.2 v rebuffer3592/Y (INVx8_ASAP7_75t_SL)
    ...
     1    2.0   74.2   33.9  632.5 ^ _092341_/CON (FAx1_ASAP7_75t_SL)
    ...
     1    0.6   19.9   38.5  837.6 v _092368_/Y (AO33x2_ASAP7_75t_SL)
                             -56.9   slack (VIOLATED)

The egress data register masks the crossbar's output with read_hit as well. The release path counts each VC's
releases from the reclaimer's registered ports and subtracts them in the same cycle, and the event counters
carry through 32 bits.

``make census-1200`` repeats the run, and writes the worst path of each class in full into
``build/g1200/census/worst.txt.rpt``. ``make census-1200-fails`` sees the class report stop on a census line
whose slack is no number.
