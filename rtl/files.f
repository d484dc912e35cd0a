rtl/cte_reset_sync.sv
rtl/cte_clock_gate.sv
rtl/cte_sram_256x64.sv
rtl/cte_sram_128x64.sv
rtl/cte_skid_buffer.sv
rtl/cte_select_register.sv
rtl/cte_csa_tree.sv
rtl/cte_ingest.sv
rtl/cte_snapshot_buffer.sv
rtl/cte_tap_lane.sv
rtl/cte_tap_moments.sv
rtl/cte_recip_table.sv
rtl/cte_log_table.sv
rtl/cte_normalizer.sv
rtl/cte_booth_encode.sv
rtl/cte_booth_multiply.sv
rtl/cte_leaf_scale.sv
rtl/cte_leaf_adder.sv
rtl/cte_lookup_slice.sv
rtl/cte_leaf_integrator.sv
rtl/cte_filter_update.sv
rtl/cte_gain_multiply.sv
rtl/cte_filter.sv
rtl/cte_command_parser.sv
rtl/cte_config.sv
rtl/cte_status_counters.sv
rtl/cte_report_writer.sv
rtl/cte_report_drain.sv
rtl/cte_command.sv
rtl/weiser_cte.sv
