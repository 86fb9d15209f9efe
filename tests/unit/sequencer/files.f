rtl/tjd_pkg.sv
rtl/tjd_sync.sv
rtl/tjd_reset_sync.sv
rtl/tjd_clock_gate.sv
rtl/tjd_sram.sv
rtl/tjd_passthrough.sv
tests/unit/sequencer/sg13g2_slgcp_1.sv
tests/unit/sequencer/standin/tjd_job_input.sv
tests/unit/sequencer/standin/tjd_detector.sv
tests/unit/sequencer/standin/tjd_decoder.sv
tests/unit/sequencer/standin/tjd_result_output.sv
tests/unit/sequencer/standin/tjd_mbist.sv
rtl/tjd_sequencer.sv
rtl/marengo_tjd.sv
tests/unit/sequencer/tb_sequencer.sv
