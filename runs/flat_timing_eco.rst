Flat timing of calne_rtb
========================

The top was linked with the final netlists of every level, each read with the parasitics extracted for its views (a partition's once for each of its instances), and timed in every mode at the slow and fast corners with propagated clocks, the top's constraints and each partition's own exceptions.

Results
-------

====== ====== ============== ============== ============== ==============
Mode   Corner Setup WNS (ps) Setup TNS (ps) Hold WNS (ps)  Hold TNS (ps)
====== ====== ============== ============== ============== ==============
func   FF     198.1          0.0            6.9            0.0
func   SS     0.4            0.0            24.3           0.0
shift  FF     755.6          0.0            6.9            0.0
shift  SS     575.8          0.0            24.3           0.0
====== ====== ============== ============== ============== ==============

Drivers without parasitics: 3055 in func ss, 3055 in func ff, 3055 in shift ss, 3055 in shift ff.

Worst paths across partition boundaries
---------------------------------------

The worst endpoints whose path starts in one level and ends in another.

Setup, func, FF
~~~~~~~~~~~~~~~

========== =============================================================== =============================================
Slack (ps) Startpoint                                                      Endpoint
========== =============================================================== =============================================
198.1      ``u_bank2/u_arb.ready_q$_SDFF_PP1_/QN``                         ``scan_out[5]``
208.8      ``u_bank0/u_arb.ready_q$_SDFF_PP1_/QN``                         ``scan_out[1]``
216.4      ``u_bank2/u_response_queue.g_entry[1].entry_q[411]$_DFF_P_/QN`` ``scan_out[4]``
218.4      ``u_bank0/u_response_queue.g_entry[1].entry_q[411]$_DFF_P_/QN`` ``scan_out[0]``
235.9      ``ack_slot[14]``                                                ``u_tracker/u_ack_cdc.in_slot[14]$_DFF_P_/D``
========== =============================================================== =============================================

Hold, func, FF
~~~~~~~~~~~~~~

========== =================================================== =============================================
Slack (ps) Startpoint                                          Endpoint
========== =================================================== =============================================
16.7       ``u_tracker/u_alloc.al_slot[5]$_DFF_P_/QN``         ``u_steer.al_slot_q[5]$_DFF_P_/D``
18.3       ``u_tracker/u_alloc.al_gen[0]$_DFF_P_/QN``          ``u_steer.al_gen_q[0]$_DFF_P_/D``
18.5       ``u_tracker/u_alloc.al_slot[3]$_DFF_P_/QN``         ``u_steer.al_slot_q[3]$_DFF_P_/D``
94.6       ``ack_slot[12]``                                    ``u_tracker/u_ack_cdc.in_slot[12]$_DFF_P_/D``
98.6       ``u_tracker/u_ack_cdc.u_tx_down_sync.q$_DFF_P_/QN`` ``ack_ready``
========== =================================================== =============================================

Setup, func, SS
~~~~~~~~~~~~~~~

========== ======================================= =============================================
Slack (ps) Startpoint                              Endpoint
========== ======================================= =============================================
35.6       ``ack_slot[16]``                        ``u_tracker/u_ack_cdc.in_slot[16]$_DFF_P_/D``
38.4       ``ack_slot[4]``                         ``u_tracker/u_ack_cdc.in_slot[4]$_DFF_P_/D``
42.9       ``ack_valid[3]``                        ``u_tracker/u_ack_cdc.in_any$_SDFF_PP0_/D``
45.9       ``u_bank2/u_arb.ready_q$_SDFF_PP1_/QN`` ``scan_out[5]``
49.2       ``ack_slot[2]``                         ``u_tracker/u_ack_cdc.in_slot[2]$_DFF_P_/D``
========== ======================================= =============================================

Hold, func, SS
~~~~~~~~~~~~~~

========== =================================================== ==================================
Slack (ps) Startpoint                                          Endpoint
========== =================================================== ==================================
50.7       ``u_tracker/u_alloc.al_slot[5]$_DFF_P_/QN``         ``u_steer.al_slot_q[5]$_DFF_P_/D``
55.0       ``u_tracker/u_alloc.al_slot[3]$_DFF_P_/QN``         ``u_steer.al_slot_q[3]$_DFF_P_/D``
55.3       ``u_tracker/u_alloc.al_gen[0]$_DFF_P_/QN``          ``u_steer.al_gen_q[0]$_DFF_P_/D``
178.2      ``u_tracker/u_ack_cdc.u_tx_down_sync.q$_DFF_P_/QN`` ``ack_ready``
188.8      ``u_tracker/u_ack_cdc.write_gray[0]$_DFF_P_/QN``    ``scan_out[9]``
========== =================================================== ==================================

Setup, shift, FF
~~~~~~~~~~~~~~~~

========== =============================================================== =================================================
Slack (ps) Startpoint                                                      Endpoint
========== =============================================================== =================================================
2243.6     ``u_bank2/u_arb.ready_q$_SDFF_PP1_/QN``                         ``scan_out[5]``
2254.3     ``u_bank0/u_arb.ready_q$_SDFF_PP1_/QN``                         ``scan_out[1]``
2260.6     ``scan_in[9]``                                                  ``u_tracker/u_ack_cdc.in_valid[3]$_SDFF_PP0_/SI``
2261.9     ``u_bank2/u_response_queue.g_entry[1].entry_q[411]$_DFF_P_/QN`` ``scan_out[4]``
2263.9     ``u_bank0/u_response_queue.g_entry[1].entry_q[411]$_DFF_P_/QN`` ``scan_out[0]``
========== =============================================================== =================================================

Hold, shift, FF
~~~~~~~~~~~~~~~

========== =================================================== =============================================
Slack (ps) Startpoint                                          Endpoint
========== =================================================== =============================================
16.7       ``u_tracker/u_alloc.al_slot[5]$_DFF_P_/QN``         ``u_steer.al_slot_q[5]$_DFF_P_/D``
18.3       ``u_tracker/u_alloc.al_gen[0]$_DFF_P_/QN``          ``u_steer.al_gen_q[0]$_DFF_P_/D``
18.5       ``u_tracker/u_alloc.al_slot[3]$_DFF_P_/QN``         ``u_steer.al_slot_q[3]$_DFF_P_/D``
94.6       ``ack_slot[12]``                                    ``u_tracker/u_ack_cdc.in_slot[12]$_DFF_P_/D``
98.6       ``u_tracker/u_ack_cdc.u_tx_down_sync.q$_DFF_P_/QN`` ``ack_ready``
========== =================================================== =============================================

Setup, shift, SS
~~~~~~~~~~~~~~~~

========== =============================================================== =================================================
Slack (ps) Startpoint                                                      Endpoint
========== =============================================================== =================================================
2057.3     ``scan_in[9]``                                                  ``u_tracker/u_ack_cdc.in_valid[3]$_SDFF_PP0_/SI``
2091.4     ``u_bank2/u_arb.ready_q$_SDFF_PP1_/QN``                         ``scan_out[5]``
2105.8     ``u_bank0/u_arb.ready_q$_SDFF_PP1_/QN``                         ``scan_out[1]``
2107.6     ``u_bank0/u_response_queue.g_entry[1].entry_q[411]$_DFF_P_/QN`` ``scan_out[0]``
2108.4     ``u_bank2/u_response_queue.g_entry[1].entry_q[411]$_DFF_P_/QN`` ``scan_out[4]``
========== =============================================================== =================================================

Hold, shift, SS
~~~~~~~~~~~~~~~

========== =================================================== ==================================
Slack (ps) Startpoint                                          Endpoint
========== =================================================== ==================================
50.7       ``u_tracker/u_alloc.al_slot[5]$_DFF_P_/QN``         ``u_steer.al_slot_q[5]$_DFF_P_/D``
55.0       ``u_tracker/u_alloc.al_slot[3]$_DFF_P_/QN``         ``u_steer.al_slot_q[3]$_DFF_P_/D``
55.3       ``u_tracker/u_alloc.al_gen[0]$_DFF_P_/QN``          ``u_steer.al_gen_q[0]$_DFF_P_/D``
178.2      ``u_tracker/u_ack_cdc.u_tx_down_sync.q$_DFF_P_/QN`` ``ack_ready``
188.8      ``u_tracker/u_ack_cdc.write_gray[0]$_DFF_P_/QN``    ``scan_out[9]``
========== =================================================== ==================================

Verdict: FLAT PASS calne_rtb
