Flat timing of calne_rtb
========================

Not every level has its final netlist and extracted parasitics yet. The top was linked with the placed netlists of every level, with wires estimated from each level's placement and ideal clocks, and timed in every mode at the slow and fast corners with the top's constraints and each partition's own exceptions. This is not sign-off.

Results
-------

====== ====== ============== ============== ============== ==============
Mode   Corner Setup WNS (ps) Setup TNS (ps) Hold WNS (ps)  Hold TNS (ps)
====== ====== ============== ============== ============== ==============
func   FF     -51.6          -100.6         -12.9          -19300.1
func   SS     -70.3          -134.4         9.1            0.0
shift  FF     760.6          0.0            -12.9          -19300.1
shift  SS     595.2          0.0            13.9           0.0
====== ====== ============== ============== ============== ==============

Drivers without parasitics: 6100 in func ss, 6100 in func ff, 6100 in shift ss, 6100 in shift ff.

Worst paths across partition boundaries
---------------------------------------

The worst endpoints whose path starts in one level and ends in another.

Setup, func, FF
~~~~~~~~~~~~~~~

========== ================ =============================================
Slack (ps) Startpoint       Endpoint
========== ================ =============================================
314.4      ``ack_slot[0]``  ``u_tracker/u_ack_cdc.in_slot[0]$_DFF_P_/D``
315.4      ``ack_slot[24]`` ``u_tracker/u_ack_cdc.in_slot[24]$_DFF_P_/D``
320.1      ``ack_gen[1]``   ``u_tracker/u_ack_cdc.in_gen[1]$_DFF_P_/D``
322.6      ``ack_valid[2]`` ``u_tracker/u_ack_cdc.in_any$_SDFF_PP0_/D``
325.9      ``ack_slot[26]`` ``u_tracker/u_ack_cdc.in_slot[26]$_DFF_P_/D``
========== ================ =============================================

Hold, func, FF
~~~~~~~~~~~~~~

========== ================================================= ====================================
Slack (ps) Startpoint                                        Endpoint
========== ================================================= ====================================
24.3       ``u_tracker/u_replay_q.rp_seq[12]$_DFFE_PP_/QN``  ``u_replay.request_q[28]$_DFF_P_/D``
24.5       ``u_tracker/u_alloc.al_gen[0]$_DFF_P_/QN``        ``u_steer.al_gen_q[0]$_DFF_P_/D``
24.8       ``u_tracker/u_replay_q.rp_dest[13]$_DFFE_PP_/QN`` ``u_replay.request_q[13]$_DFF_P_/D``
24.8       ``u_tracker/u_replay_q.rp_gen[0]$_DFFE_PP_/QN``   ``u_replay.request_q[48]$_DFF_P_/D``
24.9       ``u_tracker/u_replay_q.rp_dest[12]$_DFFE_PP_/QN`` ``u_replay.request_q[12]$_DFF_P_/D``
========== ================================================= ====================================

Setup, func, SS
~~~~~~~~~~~~~~~

========== ====================================================== ===================================================
Slack (ps) Startpoint                                             Endpoint
========== ====================================================== ===================================================
152.0      ``ack_slot[0]``                                        ``u_tracker/u_ack_cdc.in_slot[0]$_DFF_P_/D``
155.0      ``ack_gen[1]``                                         ``u_tracker/u_ack_cdc.in_gen[1]$_DFF_P_/D``
158.0      ``ack_slot[24]``                                       ``u_tracker/u_ack_cdc.in_slot[24]$_DFF_P_/D``
163.4      ``u_steer.u_write_queue.wr_data[127]$_DFF_P_/QN``      ``u_bank1/write_data_q[127]$_DFF_P_/D``
166.0      ``u_bank1/u_response_queue.rs_data[98]$_SDFF_PP0_/QN`` ``u_replay.u_buffer.g_entry[6].data[98]$_DFF_P_/D``
========== ====================================================== ===================================================

Hold, func, SS
~~~~~~~~~~~~~~

========== ================================================= ====================================
Slack (ps) Startpoint                                        Endpoint
========== ================================================= ====================================
54.0       ``u_tracker/u_replay_q.rp_gen[0]$_DFFE_PP_/QN``   ``u_replay.request_q[48]$_DFF_P_/D``
54.5       ``u_tracker/u_replay_q.rp_dest[12]$_DFFE_PP_/QN`` ``u_replay.request_q[12]$_DFF_P_/D``
56.2       ``u_tracker/u_replay_q.rp_dest[3]$_DFFE_PP_/QN``  ``u_replay.request_q[3]$_DFF_P_/D``
56.3       ``u_tracker/u_replay_q.rp_seq[12]$_DFFE_PP_/QN``  ``u_replay.request_q[28]$_DFF_P_/D``
57.0       ``u_tracker/u_replay_q.rp_dest[7]$_DFFE_PP_/QN``  ``u_replay.request_q[7]$_DFF_P_/D``
========== ================================================= ====================================

Setup, shift, FF
~~~~~~~~~~~~~~~~

========== ================ =============================================
Slack (ps) Startpoint       Endpoint
========== ================ =============================================
4312.8     ``ack_slot[0]``  ``u_tracker/u_ack_cdc.in_slot[0]$_DFF_P_/D``
4313.8     ``ack_slot[24]`` ``u_tracker/u_ack_cdc.in_slot[24]$_DFF_P_/D``
4317.1     ``ack_valid[2]`` ``u_tracker/u_ack_cdc.in_any$_SDFF_PP0_/D``
4318.4     ``ack_gen[1]``   ``u_tracker/u_ack_cdc.in_gen[1]$_DFF_P_/D``
4323.9     ``ack_gen[3]``   ``u_tracker/u_ack_cdc.in_gen[3]$_DFF_P_/D``
========== ================ =============================================

Hold, shift, FF
~~~~~~~~~~~~~~~

========== ================================================= ====================================
Slack (ps) Startpoint                                        Endpoint
========== ================================================= ====================================
24.3       ``u_tracker/u_replay_q.rp_seq[12]$_DFFE_PP_/QN``  ``u_replay.request_q[28]$_DFF_P_/D``
24.5       ``u_tracker/u_alloc.al_gen[0]$_DFF_P_/QN``        ``u_steer.al_gen_q[0]$_DFF_P_/D``
24.8       ``u_tracker/u_replay_q.rp_dest[13]$_DFFE_PP_/QN`` ``u_replay.request_q[13]$_DFF_P_/D``
24.8       ``u_tracker/u_replay_q.rp_gen[0]$_DFFE_PP_/QN``   ``u_replay.request_q[48]$_DFF_P_/D``
24.9       ``u_tracker/u_replay_q.rp_dest[12]$_DFFE_PP_/QN`` ``u_replay.request_q[12]$_DFF_P_/D``
========== ================================================= ====================================

Setup, shift, SS
~~~~~~~~~~~~~~~~

========== ================ =============================================
Slack (ps) Startpoint       Endpoint
========== ================ =============================================
4151.8     ``ack_slot[0]``  ``u_tracker/u_ack_cdc.in_slot[0]$_DFF_P_/D``
4155.0     ``ack_gen[1]``   ``u_tracker/u_ack_cdc.in_gen[1]$_DFF_P_/D``
4157.9     ``ack_slot[24]`` ``u_tracker/u_ack_cdc.in_slot[24]$_DFF_P_/D``
4165.9     ``ack_valid[2]`` ``u_tracker/u_ack_cdc.in_any$_SDFF_PP0_/D``
4171.8     ``ack_slot[21]`` ``u_tracker/u_ack_cdc.in_slot[21]$_DFF_P_/D``
========== ================ =============================================

Hold, shift, SS
~~~~~~~~~~~~~~~

========== ================================================= ====================================
Slack (ps) Startpoint                                        Endpoint
========== ================================================= ====================================
50.1       ``u_tracker/u_replay_q.rp_gen[0]$_DFFE_PP_/QN``   ``u_replay.request_q[48]$_DFF_P_/D``
51.2       ``u_tracker/u_replay_q.rp_dest[12]$_DFFE_PP_/QN`` ``u_replay.request_q[12]$_DFF_P_/D``
52.3       ``u_tracker/u_replay_q.rp_dest[3]$_DFFE_PP_/QN``  ``u_replay.request_q[3]$_DFF_P_/D``
53.1       ``u_tracker/u_replay_q.rp_dest[7]$_DFFE_PP_/QN``  ``u_replay.request_q[7]$_DFF_P_/D``
53.3       ``u_tracker/u_replay_q.rp_len[1]$_DFFE_PP_/QN``   ``u_replay.request_q[41]$_DFF_P_/D``
========== ================================================= ====================================

Verdict: FLAT FAIL calne_rtb: setup WNS -70.3 ps in func at SS; setup WNS -51.6 ps in func at FF; hold WNS -12.9 ps in func at FF; hold WNS -12.9 ps in shift at FF (placed netlists, not sign-off)
