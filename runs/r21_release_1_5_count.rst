r21, release 1.5: the count on release 1.4's database
=====================================================

Before any layout script of release 1.5 was written, we counted the change on the final database of release 1.4 (``make access-count``, commit 6167249, 4 threads). ``flow/access_count.py`` reads 1.4's final netlist, DEF and the SS Liberty functions, simulates every cone of the register block's flip-flops over 4,096 random lanes (addresses and sizes drawn mostly from the register map, so that each decode is seen often) and looks for the nets that carry each term of the RTL, true or inverted. Of several equal nets it takes the one whose pins lie nearest ``spare_01_14_dff``. ``flow/access_timing.tcl`` then makes the planned connections on 1.4's database in memory and times each new arc, one corner and mode a session, with 1.4's extracted wires and clock arrivals. The new nets have no wire in that session, so their hold figures are lower bounds.

Terms
-----

::

    set           first ERROR cycle, the complement of hreadyout_q        _010179_ (8.0 um from the flip-flop)
    reset         rst_fab_n                                               net14 (2.0 um from the flip-flop); also net16, net2967
    reset_n       rst_fab_n inverted                                      net4864 (2.0 um from the flip-flop); also net4226, net10
    decode        STATUS decode, haddr = 0x04                             _015143_ (1.2 um from the flip-flop)
    load          read-data load enable                                   _015128_ (7.3 um from the flip-flop)
    reset_load_n  NAND of rst_fab_n and the read-data load enable         net1201 (3.1 um from the flip-flop); also _015165_
    read-data load enable with ahb_hready low in 0 of 4096 lanes
    hrdata_q[4] input _015176_, 0 at every STATUS read in 84 lanes

Every term of the plan exists as a net, so no complex gate had to be rebuilt from spares. The first ERROR cycle is the QN of ``hreadyout_q`` itself. The read-data load enable of 1.4 holds ``ahb_hready``, so the clear that reuses it is qualified by hready as review row M5 asks. The plan had allowed for a load enable without it. ``rst_fab_n``, which the SDFH has no pin for, enters the next state through an AOI22 and a NOR2.

The input of ``hrdata_q[4]`` is 0 at every STATUS read, because bit 4 of STATUS was 0 up to 1.4. An XOR of that input with the clear term therefore adds the flag to read bit 4 without opening the read multiplexer.

Gates and nets
--------------

The flip-flop holds the complement of ``access_error_q``, so its QN is the flag, and the next state takes one NAND2, two NOR2, one AOI22 and one XOR2. Cluster ``spare_01_14``, beside the flip-flop, has all of them. Its two inverters, its buffer and its second NAND2 stay for padding.

.. list-table::
   :header-rows: 1

   * - spare
     - output net
     - inputs
   * - ``spare_01_14_nand2_0``
     - ``access_decode_flag_n``
     - ``_015143_``, ``access_error``
   * - ``spare_01_14_nor2_0``
     - ``access_status_clear``
     - ``net1201``, ``access_decode_flag_n``
   * - ``spare_01_14_nor2_1``
     - ``access_keep``
     - ``net4864``, ``access_status_clear``
   * - ``spare_01_14_aoi22``
     - ``access_next_n``
     - ``net14``, ``_010179_``; ``access_error``, ``access_keep``
   * - ``spare_01_14_xor2``
     - ``access_hrdata_4``
     - ``_015176_``, ``access_status_clear``
   * - ``spare_01_14_dff``
     - ``access_error`` (QN)
     - D ``access_next_n``, SI ``_010040_``, SE ``scan_en_tree_0_218``

The spare goes into the ``clk_fab`` chain at the link where it adds the least wire::

    clk_fab chain 8: 151 flip-flops traced, 151 in the chain report
    splice after u_status_sync.request_q$_SDFF_PP0_, before u_status_sync.u_sync_core_reset.meta_q$_SDFF_PP0_, 0.32 um of added wire
    buffers on the opened hop: load_slew667 (BUFx3_ASAP7_75t_L), load_slew668 (BUFx4_ASAP7_75t_L)

The two buffers drive the long wire to the reset synchronizer at the south edge. The spare's QN takes them over, so they stay on the hop that needs them, and the hop into the spare's SI is a bare wire of about 2 um.

Six nets are new and nine gain or lose a pin: ``_010040_``, ``_010179_``, ``_015143_``, ``_015176_``, ``net1201``, ``net14``, ``net4864``, ``scan_en_tree_0_218`` and the cluster's tie net ``spare_01_14_low``. That makes 15 nets to route again.

Hold and setup on the new arcs
------------------------------

Margin 6 ps. All three flip-flops of the func arcs sit on ``clknet_leaf_2_clk_fab``, at 99.0 ps at FF and 155.1 ps at SS.

.. list-table::
   :header-rows: 1

   * - arc
     - mode
     - hold FF (ps)
     - hold SS (ps)
     - setup SS (ps)
     - worst start of hold
   * - spare D
     - func
     - +26.3
     - +60.6
     - +674.8
     - the spare's own QN
   * - ``hrdata_q[4]`` D
     - func
     - +38.6
     - +84.3
     - +607.4
     - the spare's QN
   * - ``request_q`` QN to the spare's SI
     - shift
     - +21.9
     - +52.2
     - +9,816.3
     - ``request_q``
   * - the spare's QN to ``meta_q`` SI, through the two buffers
     - shift
     - +93.6
     - +167.0
     - +9,667.0
     - the spare

Every arc clears the margin with no wire, so no padding spare is needed.

Targets
-------

From this count the ECO's targets are no cell added, removed, resized or moved, six spares used (five gates and the flip-flop, all of ``spare_01_14``) and at most 15 nets routed again. The plan's other risks did not arise. No term had to be rebuilt, the nearest cluster held every gate, and no arc needed padding.
