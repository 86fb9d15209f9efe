# GATE-LEVEL PATCH OF RELEASE 1.3
# The taps held bits, mapped by hand onto release 1.2's spare cells near the logic that they join.
# Each row connects one pin of a spare cell to a net: a net of release 1.2 by its name in the routed
# DEF (brackets escaped as there), or a new net (eco2_*). A spare input leaves its tie net when it is connected here.

# RELEASE 1.2 NETS THAT THE CHANGE READS
# Each was found by simulating release 1.2's netlist against the RTL function in the comment, and the
# equivalence of the patched netlist with the patched RTL proves the choice.
set eco2(nets) {
  state2_n       u_detector.u_bmu.u_reestimator._00014_
  state1         u_detector._01831_
  strong0_6      {u_detector.u_bmu.u_reestimator.strong_count0\[6\]}
  strong1_6      {u_detector.u_bmu.u_reestimator.strong_count1\[6\]}
  send_start     u_sequencer._0810_
  beat_is_2      u_result_output._0338_
  beat_is_12     u_result_output._0345_
  tdata_hold     net17973
  tdata30_next   u_result_output._0669_
  reset_e0       net9683
  reset_e1       net9694
  reset_r0       net9651
  reset_r1       net22563
}
# state2_n      !state[2] of the re-estimator, whose state register keeps its binary code
# state1        state[1]; write_request is state 4 or 5, that is state[2] & !state[1]
# strong*_6     bit 6 of each user's count of confident positions; a user is held while it is 0
# send_start    the D input of the sequencer's result_start register, which is send_start
# beat_is_2     the result output's beat == 2 (user 0's quality beat)
# beat_is_12    beat[3:0] == 12, user 1's quality beat (beat 28 is never reached)
# tdata_hold    !load of m_axis_tdata (load: phase P_SEND, a free slot and the beat's word ready)
# tdata30_next  the D input of m_axis_tdata[30] in release 1.2, 0 on every quality beat load
# reset_*       the synchronized reset's buffers nearest each flop with a load to spare (fanout limit 8)

# SPARE CELLS
# cell                          pin      net
set eco2(pins) {
  spare_u_detector_u_bmu_55     A        state2_n
  spare_u_detector_u_bmu_55     B        state1
  spare_u_detector_u_bmu_55     Y        eco2_write_request
  spare_u_detector_u_bmu_58     A        eco2_write_request
  spare_u_detector_u_bmu_58     Y        eco2_write_request_n
  spare_u_detector_u_bmu_32     A        eco2_write_request_n
  spare_u_detector_u_bmu_32     B        strong0_6
  spare_u_detector_u_bmu_32     Y        eco2_refit_taps_held_0
  spare_u_detector_u_bmu_192    A        eco2_refit_taps_held_0
  spare_u_detector_u_bmu_192    X        eco2_refit_taps_held_far_0
  spare_u_detector_u_bmu_25     A        eco2_write_request_n
  spare_u_detector_u_bmu_25     B        strong1_6
  spare_u_detector_u_bmu_25     Y        eco2_refit_taps_held_1
  spare_u_detector_u_bmu_147    A        eco2_refit_taps_held_1
  spare_u_detector_u_bmu_147    X        eco2_refit_taps_held_far_1

  spare_u_detector_u_bmu_257    A        eco2_engine_taps_held_0
  spare_u_detector_u_bmu_257    B        eco2_refit_taps_held_far_0
  spare_u_detector_u_bmu_257    Y        eco2_engine_kept_n_0
  spare_u_detector_u_bmu_250    A        eco2_engine_kept_n_0
  spare_u_detector_u_bmu_250    B        send_start
  spare_u_detector_u_bmu_250    Y        eco2_engine_next_0
  spare_u_detector_u_bmu_239    D        eco2_engine_next_0
  spare_u_detector_u_bmu_239    RESET_B  reset_e0
  spare_u_detector_u_bmu_239    Q        eco2_engine_taps_held_0

  spare_u_sequencer_10          A        eco2_engine_taps_held_1
  spare_u_sequencer_10          B        eco2_refit_taps_held_far_1
  spare_u_sequencer_10          Y        eco2_engine_kept_n_1
  spare_u_sequencer_2           A        eco2_engine_kept_n_1
  spare_u_sequencer_2           B        send_start
  spare_u_sequencer_2           Y        eco2_engine_next_1
  spare_u_job_input_0           D        eco2_engine_next_1
  spare_u_job_input_0           RESET_B  reset_e1
  spare_u_job_input_0           Q        eco2_engine_taps_held_1

  spare_u_detector_u_bmu_248    A0       eco2_result_taps_held_0
  spare_u_detector_u_bmu_248    A1       eco2_engine_taps_held_0
  spare_u_detector_u_bmu_248    S        send_start
  spare_u_detector_u_bmu_248    X        eco2_result_next_0
  spare_u_detector_u_bmu_231    D        eco2_result_next_0
  spare_u_detector_u_bmu_231    RESET_B  reset_r0
  spare_u_detector_u_bmu_231    Q        eco2_result_taps_held_0

  spare_u_sequencer_8           A0       eco2_result_taps_held_1
  spare_u_sequencer_8           A1       eco2_engine_taps_held_1
  spare_u_sequencer_8           S        send_start
  spare_u_sequencer_8           X        eco2_result_next_1
  spare_u_decoder0_96           D        eco2_result_next_1
  spare_u_decoder0_96           RESET_B  reset_r1
  spare_u_decoder0_96           Q        eco2_result_taps_held_1

  spare_u_detector_u_bmu_249    A        beat_is_2
  spare_u_detector_u_bmu_249    B        eco2_result_taps_held_0
  spare_u_detector_u_bmu_249    Y        eco2_quality_held_n_0
  spare_u_result_output_1       A        beat_is_12
  spare_u_result_output_1       B        eco2_result_taps_held_1
  spare_u_result_output_1       Y        eco2_quality_held_n_1
  spare_u_detector_u_bmu_229    A1       eco2_quality_held_n_0
  spare_u_detector_u_bmu_229    A2       eco2_quality_held_n_1
  spare_u_detector_u_bmu_229    B1       tdata_hold
  spare_u_detector_u_bmu_229    Y        eco2_quality_load
  spare_u_detector_u_bmu_173    A0       tdata30_next
  spare_u_detector_u_bmu_173    A1       eco2_quality_load
  spare_u_detector_u_bmu_173    S        eco2_quality_load
  spare_u_detector_u_bmu_173    X        eco2_tdata30_next
}

# RELEASE 1.2 PINS MOVED
# m_axis_tdata[30] takes the bit through the last mux, which passes 1 when a quality beat of a held user loads
# and the old D input otherwise
set eco2(moved) {
  {u_result_output.m_axis_tdata\[30\]$_DFFE_PP0P_}  D  eco2_tdata30_next
}
