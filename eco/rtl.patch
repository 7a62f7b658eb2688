diff -ru a/rtl/grouse_mle.sv b/rtl/grouse_mle.sv
--- a/rtl/grouse_mle.sv
+++ b/rtl/grouse_mle.sv
@@ -51,11 +51,14 @@
   logic [55:0]      lookup_key;
   logic [3:0][9:0]  lookup_index;
   logic [45:0]      compare_tag;
+  logic [3:0]       compare_snapshot;
   logic [8:0]       request_ingress_id;
   logic [7:0]       request_instance_e2;
   logic [7:0]       request_tag_e4;
   logic [8:0]       request_ingress_id_e4;
   logic [55:0]      source_key_e4;
+  logic [7:0]       lk_instance_next;
+  logic [8:0]       lk_id_next;
   logic [3:0][9:0]  source_index_e4;
 
   // scheduler
@@ -113,8 +116,12 @@
   logic [7:0]       sweep_wb_clear;
   logic [7:0][1:0]  sweep_wb_age;
   logic [7:0]       sweep_wb_parity;
+  logic [3:0]       flush_accept;
   logic [3:0]       flush_active;
   logic [3:0][8:0]  flush_id;
+  logic [3:0]       flush_kind;
+  logic [3:0][7:0]  flush_instance;
+  logic [3:0]       flush_spare_none;
   logic [3:0][9:0]  flush_rows_left;
   logic             sweep_running;
   logic             aging_running;
@@ -140,6 +147,9 @@
   logic [23:0]      age_interval;
   logic             flush_cmd_valid;
   logic [8:0]       flush_cmd_id;
+  logic             flush_cmd_kind;
+  logic [7:0]       flush_cmd_instance;
+  logic             flush_cmd_spare_none;
   logic             flush_cmd_done;
   logic             flush_cmd_accepted;
   logic             cnt_cfg_valid;
@@ -198,11 +208,18 @@
       .lookup_key            (lookup_key),
       .lookup_index          (lookup_index),
       .compare_tag           (compare_tag),
+      .flush_accept          (flush_accept),
+      .flush_active          (flush_active),
+      .flush_kind            (flush_kind),
+      .flush_instance        (flush_instance),
+      .compare_snapshot      (compare_snapshot),
       .request_ingress_id    (request_ingress_id),
       .request_instance_e2   (request_instance_e2),
       .request_tag_e4        (request_tag_e4),
       .request_ingress_id_e4 (request_ingress_id_e4),
       .source_key_e4         (source_key_e4),
+      .lk_instance_next      (lk_instance_next),
+      .lk_id_next            (lk_id_next),
       .source_index_e4       (source_index_e4)
   );
 
@@ -270,28 +287,31 @@
   // Element w of each packed array goes to u_way[w], whose banks 0 and 1 are
   // entry positions 2w and 2w+1.
   mle_way_slice u_way [3:0] (
-      .clk             (clk),
-      .rst_n           (core_rst_n),
-      .test_mode       (test_mode),
-      .slot_lookup     (slot_lookup),
-      .lookup_index    (lookup_index),
-      .slot_row        (slot_row),
-      .slot_read       (slot_read),
-      .slot_write      (slot_write),
-      .slot_zero       (slot_zero),
-      .slot_age_only   (slot_age_only),
-      .slot_write_data (slot_write_data),
-      .slot_age        (sweep_wb_age),
-      .slot_parity     (sweep_wb_parity),
-      .compare_tag     (compare_tag),
-      .flush_active    (flush_active),
-      .flush_id        (flush_id),
-      .entry           (row_data),
-      .way_hit         (way_hit),
-      .way_id          (way_id),
-      .way_static      (way_static),
-      .way_age         (way_age),
-      .way_free        (way_free)
+      .clk              (clk),
+      .rst_n            (core_rst_n),
+      .test_mode        (test_mode),
+      .slot_lookup      (slot_lookup),
+      .lookup_index     (lookup_index),
+      .slot_row         (slot_row),
+      .slot_read        (slot_read),
+      .slot_write       (slot_write),
+      .slot_zero        (slot_zero),
+      .slot_age_only    (slot_age_only),
+      .slot_write_data  (slot_write_data),
+      .slot_age         (sweep_wb_age),
+      .slot_parity      (sweep_wb_parity),
+      .compare_tag      (compare_tag),
+      .compare_snapshot (compare_snapshot),
+      .flush_active     (flush_active),
+      .flush_id         (flush_id),
+      .flush_kind       (flush_kind),
+      .flush_spare_none (flush_spare_none),
+      .entry            (row_data),
+      .way_hit          (way_hit),
+      .way_id           (way_id),
+      .way_static       (way_static),
+      .way_age          (way_age),
+      .way_free         (way_free)
   );
 
   // ==========================================================================
@@ -358,73 +378,82 @@
   // Background engines
   // ==========================================================================
   mle_background u_background (
-      .clk                 (clk),
-      .rst_n               (core_rst_n),
-      .test_mode           (test_mode),
-      .init_busy           (init_busy),
-      .init_row            (init_row),
-      .lk_valid            (lookup_stage[5]),
-      .lk_key              (source_key_e4),
-      .lk_id               (request_ingress_id_e4),
-      .lk_eligible         (lk_eligible),
-      .lk_index            (source_index_e4),
-      .lk_hit              (source_hit),
-      .lk_hit_way          (source_way),
-      .lk_hit_id           (source_id),
-      .lk_hit_static       (source_static),
-      .lk_hit_age          (source_age),
-      .lk_free             (source_free),
-      .tbl_wr_valid        (tbl_wr_valid),
-      .tbl_wr_row          (tbl_wr_row),
-      .tbl_wr_mask         (tbl_wr_mask),
-      .tbl_wr_next_valid   (tbl_wr_next_valid),
-      .tbl_wr_next_row     (tbl_wr_next_row),
-      .tbl_wr_next_mask    (tbl_wr_next_mask),
-      .learn_wr_valid      (learn_wr_valid),
-      .learn_wr_ready      (learn_wr_ready),
-      .learn_wr_way        (learn_wr_way),
-      .learn_wr_index      (learn_wr_index),
-      .learn_wr_data       (learn_wr_data),
-      .sweep_rd_valid      (sweep_rd_valid),
-      .sweep_rd_ready      (sweep_rd_ready),
-      .sweep_rd_row        (sweep_rd_row),
-      .sweep_rd_done       (sweep_rd_done),
-      .row_data            (row_data),
-      .sweep_wb_valid      (sweep_wb_valid),
-      .sweep_wb_ready      (sweep_wb_ready),
-      .sweep_wb_row        (sweep_wb_row),
-      .sweep_wb_en         (sweep_wb_en),
-      .sweep_wb_clear      (sweep_wb_clear),
-      .sweep_wb_age        (sweep_wb_age),
-      .sweep_wb_parity     (sweep_wb_parity),
-      .flush_active        (flush_active),
-      .flush_id            (flush_id),
-      .flush_rows_left     (flush_rows_left),
-      .sweep_running       (sweep_running),
-      .aging_running       (aging_running),
-      .age_interval        (age_interval),
-      .flush_cmd_valid     (flush_cmd_valid),
-      .flush_cmd_id        (flush_cmd_id),
-      .flush_cmd_done      (flush_cmd_done),
-      .flush_cmd_accepted  (flush_cmd_accepted),
-      .cnt_cfg_valid       (cnt_cfg_valid),
-      .cnt_cfg_ready       (cnt_cfg_ready),
-      .cnt_cfg_op          (cnt_cfg_op),
-      .cnt_cfg_instance    (cnt_cfg_instance),
-      .cnt_cfg_value       (cnt_cfg_value),
-      .cnt_cfg_rsp_valid   (cnt_cfg_rsp_valid),
-      .cnt_cfg_rsp_word    (cnt_cfg_rsp_word),
-      .ev_sweep_valid      (ev_sweep_valid),
-      .ev_sweep_ready      (ev_sweep_ready),
-      .ev_sweep_data       (ev_sweep_data),
-      .ev_learn_valid      (ev_learn_valid),
-      .ev_learn_ready      (ev_learn_ready),
-      .ev_learn_data       (ev_learn_data),
-      .ev_count_valid      (ev_count_valid),
-      .ev_count_ready      (ev_count_ready),
-      .ev_count_data       (ev_count_data),
-      .learn_refused_pulse (learn_refused_pulse),
-      .learn_dropped_pulse (learn_dropped_pulse)
+      .clk                  (clk),
+      .rst_n                (core_rst_n),
+      .test_mode            (test_mode),
+      .init_busy            (init_busy),
+      .init_row             (init_row),
+      .lk_valid             (lookup_stage[5]),
+      .lk_key               (source_key_e4),
+      .lk_id                (request_ingress_id_e4),
+      .lk_instance_next     (lk_instance_next),
+      .lk_id_next           (lk_id_next),
+      .lk_eligible          (lk_eligible),
+      .lk_index             (source_index_e4),
+      .lk_hit               (source_hit),
+      .lk_hit_way           (source_way),
+      .lk_hit_id            (source_id),
+      .lk_hit_static        (source_static),
+      .lk_hit_age           (source_age),
+      .lk_free              (source_free),
+      .tbl_wr_valid         (tbl_wr_valid),
+      .tbl_wr_row           (tbl_wr_row),
+      .tbl_wr_mask          (tbl_wr_mask),
+      .tbl_wr_next_valid    (tbl_wr_next_valid),
+      .tbl_wr_next_row      (tbl_wr_next_row),
+      .tbl_wr_next_mask     (tbl_wr_next_mask),
+      .learn_wr_valid       (learn_wr_valid),
+      .learn_wr_ready       (learn_wr_ready),
+      .learn_wr_way         (learn_wr_way),
+      .learn_wr_index       (learn_wr_index),
+      .learn_wr_data        (learn_wr_data),
+      .sweep_rd_valid       (sweep_rd_valid),
+      .sweep_rd_ready       (sweep_rd_ready),
+      .sweep_rd_row         (sweep_rd_row),
+      .sweep_rd_done        (sweep_rd_done),
+      .row_data             (row_data),
+      .sweep_wb_valid       (sweep_wb_valid),
+      .sweep_wb_ready       (sweep_wb_ready),
+      .sweep_wb_row         (sweep_wb_row),
+      .sweep_wb_en          (sweep_wb_en),
+      .sweep_wb_clear       (sweep_wb_clear),
+      .sweep_wb_age         (sweep_wb_age),
+      .sweep_wb_parity      (sweep_wb_parity),
+      .flush_accept         (flush_accept),
+      .flush_active         (flush_active),
+      .flush_id             (flush_id),
+      .flush_kind           (flush_kind),
+      .flush_instance       (flush_instance),
+      .flush_spare_none     (flush_spare_none),
+      .flush_rows_left      (flush_rows_left),
+      .sweep_running        (sweep_running),
+      .aging_running        (aging_running),
+      .age_interval         (age_interval),
+      .flush_cmd_valid      (flush_cmd_valid),
+      .flush_cmd_id         (flush_cmd_id),
+      .flush_cmd_kind       (flush_cmd_kind),
+      .flush_cmd_instance   (flush_cmd_instance),
+      .flush_cmd_spare_none (flush_cmd_spare_none),
+      .flush_cmd_done       (flush_cmd_done),
+      .flush_cmd_accepted   (flush_cmd_accepted),
+      .cnt_cfg_valid        (cnt_cfg_valid),
+      .cnt_cfg_ready        (cnt_cfg_ready),
+      .cnt_cfg_op           (cnt_cfg_op),
+      .cnt_cfg_instance     (cnt_cfg_instance),
+      .cnt_cfg_value        (cnt_cfg_value),
+      .cnt_cfg_rsp_valid    (cnt_cfg_rsp_valid),
+      .cnt_cfg_rsp_word     (cnt_cfg_rsp_word),
+      .ev_sweep_valid       (ev_sweep_valid),
+      .ev_sweep_ready       (ev_sweep_ready),
+      .ev_sweep_data        (ev_sweep_data),
+      .ev_learn_valid       (ev_learn_valid),
+      .ev_learn_ready       (ev_learn_ready),
+      .ev_learn_data        (ev_learn_data),
+      .ev_count_valid       (ev_count_valid),
+      .ev_count_ready       (ev_count_ready),
+      .ev_count_data        (ev_count_data),
+      .learn_refused_pulse  (learn_refused_pulse),
+      .learn_dropped_pulse  (learn_dropped_pulse)
   );
 
   // ==========================================================================
@@ -433,59 +462,65 @@
   mle_control #(
       .EVENT_DEPTH (8)
   ) u_control (
-      .clk                 (clk),
-      .rst_n               (core_rst_n),
-      .ring_clk            (ring_clk),
-      .ring_rst_n          (ring_rst_n_sync),
-      .test_mode           (test_mode),
-      .init_busy           (init_busy),
-      .ring_in             (ring_in),
-      .ring_out            (ring_out),
-      .cfg_mac_valid       (cfg_mac_valid),
-      .cfg_mac_ready       (cfg_mac_ready),
-      .cfg_mac_write       (cfg_mac_write),
-      .cfg_mac_way         (cfg_mac_way),
-      .cfg_mac_index       (cfg_mac_index),
-      .cfg_mac_wdata       (cfg_mac_wdata),
-      .cfg_mac_rsp_valid   (cfg_mac_rsp_valid),
-      .cfg_mac_rsp_data    (cfg_mac_rsp_data),
-      .cfg_mac_commit      (cfg_mac_commit),
-      .cfg_mac_wr_done     (cfg_mac_wr_done),
-      .pt_cfg_valid        (pt_cfg_valid),
-      .pt_cfg_ready        (pt_cfg_ready),
-      .pt_cfg_write        (pt_cfg_write),
-      .pt_cfg_id           (pt_cfg_id),
-      .pt_cfg_wdata        (pt_cfg_wdata),
-      .pt_cfg_rsp_valid    (pt_cfg_rsp_valid),
-      .pt_cfg_rsp_data     (pt_cfg_rsp_data),
-      .cnt_cfg_valid       (cnt_cfg_valid),
-      .cnt_cfg_ready       (cnt_cfg_ready),
-      .cnt_cfg_op          (cnt_cfg_op),
-      .cnt_cfg_instance    (cnt_cfg_instance),
-      .cnt_cfg_value       (cnt_cfg_value),
-      .cnt_cfg_rsp_valid   (cnt_cfg_rsp_valid),
-      .cnt_cfg_rsp_word    (cnt_cfg_rsp_word),
-      .age_interval        (age_interval),
-      .flush_cmd_valid     (flush_cmd_valid),
-      .flush_cmd_id        (flush_cmd_id),
-      .flush_cmd_done      (flush_cmd_done),
-      .flush_cmd_accepted  (flush_cmd_accepted),
-      .flush_active        (flush_active),
-      .flush_id            (flush_id),
-      .flush_rows_left     (flush_rows_left),
-      .sweep_running       (sweep_running),
-      .aging_running       (aging_running),
-      .ev_sweep_valid      (ev_sweep_valid),
-      .ev_sweep_ready      (ev_sweep_ready),
-      .ev_sweep_data       (ev_sweep_data),
-      .ev_learn_valid      (ev_learn_valid),
-      .ev_learn_ready      (ev_learn_ready),
-      .ev_learn_data       (ev_learn_data),
-      .ev_count_valid      (ev_count_valid),
-      .ev_count_ready      (ev_count_ready),
-      .ev_count_data       (ev_count_data),
-      .learn_refused_pulse (learn_refused_pulse),
-      .learn_dropped_pulse (learn_dropped_pulse)
+      .clk                  (clk),
+      .rst_n                (core_rst_n),
+      .ring_clk             (ring_clk),
+      .ring_rst_n           (ring_rst_n_sync),
+      .test_mode            (test_mode),
+      .init_busy            (init_busy),
+      .ring_in              (ring_in),
+      .ring_out             (ring_out),
+      .cfg_mac_valid        (cfg_mac_valid),
+      .cfg_mac_ready        (cfg_mac_ready),
+      .cfg_mac_write        (cfg_mac_write),
+      .cfg_mac_way          (cfg_mac_way),
+      .cfg_mac_index        (cfg_mac_index),
+      .cfg_mac_wdata        (cfg_mac_wdata),
+      .cfg_mac_rsp_valid    (cfg_mac_rsp_valid),
+      .cfg_mac_rsp_data     (cfg_mac_rsp_data),
+      .cfg_mac_commit       (cfg_mac_commit),
+      .cfg_mac_wr_done      (cfg_mac_wr_done),
+      .pt_cfg_valid         (pt_cfg_valid),
+      .pt_cfg_ready         (pt_cfg_ready),
+      .pt_cfg_write         (pt_cfg_write),
+      .pt_cfg_id            (pt_cfg_id),
+      .pt_cfg_wdata         (pt_cfg_wdata),
+      .pt_cfg_rsp_valid     (pt_cfg_rsp_valid),
+      .pt_cfg_rsp_data      (pt_cfg_rsp_data),
+      .cnt_cfg_valid        (cnt_cfg_valid),
+      .cnt_cfg_ready        (cnt_cfg_ready),
+      .cnt_cfg_op           (cnt_cfg_op),
+      .cnt_cfg_instance     (cnt_cfg_instance),
+      .cnt_cfg_value        (cnt_cfg_value),
+      .cnt_cfg_rsp_valid    (cnt_cfg_rsp_valid),
+      .cnt_cfg_rsp_word     (cnt_cfg_rsp_word),
+      .age_interval         (age_interval),
+      .flush_cmd_valid      (flush_cmd_valid),
+      .flush_cmd_id         (flush_cmd_id),
+      .flush_cmd_kind       (flush_cmd_kind),
+      .flush_cmd_instance   (flush_cmd_instance),
+      .flush_cmd_spare_none (flush_cmd_spare_none),
+      .flush_cmd_done       (flush_cmd_done),
+      .flush_cmd_accepted   (flush_cmd_accepted),
+      .flush_active         (flush_active),
+      .flush_id             (flush_id),
+      .flush_kind           (flush_kind),
+      .flush_instance       (flush_instance),
+      .flush_spare_none     (flush_spare_none),
+      .flush_rows_left      (flush_rows_left),
+      .sweep_running        (sweep_running),
+      .aging_running        (aging_running),
+      .ev_sweep_valid       (ev_sweep_valid),
+      .ev_sweep_ready       (ev_sweep_ready),
+      .ev_sweep_data        (ev_sweep_data),
+      .ev_learn_valid       (ev_learn_valid),
+      .ev_learn_ready       (ev_learn_ready),
+      .ev_learn_data        (ev_learn_data),
+      .ev_count_valid       (ev_count_valid),
+      .ev_count_ready       (ev_count_ready),
+      .ev_count_data        (ev_count_data),
+      .learn_refused_pulse  (learn_refused_pulse),
+      .learn_dropped_pulse  (learn_dropped_pulse)
   );
 
   // ==========================================================================
diff -ru a/rtl/mle_background.sv b/rtl/mle_background.sv
--- a/rtl/mle_background.sv
+++ b/rtl/mle_background.sv
@@ -13,6 +13,8 @@
     input  logic             lk_valid,
     input  logic [55:0]      lk_key,
     input  logic [8:0]       lk_id,
+    input  logic [7:0]       lk_instance_next,
+    input  logic [8:0]       lk_id_next,
     input  logic             lk_eligible,
     input  logic [3:0][9:0]  lk_index,
     input  logic             lk_hit,
@@ -52,8 +54,12 @@
     output logic [7:0]       sweep_wb_parity,
 
     // active flushes
+    output logic [3:0]       flush_accept,
     output logic [3:0]       flush_active,
     output logic [3:0][8:0]  flush_id,
+    output logic [3:0]       flush_kind,
+    output logic [3:0][7:0]  flush_instance,
+    output logic [3:0]       flush_spare_none,
     output logic [3:0][9:0]  flush_rows_left,
     output logic             sweep_running,
     output logic             aging_running,
@@ -62,6 +68,9 @@
     input  logic [23:0]      age_interval,
     input  logic             flush_cmd_valid,
     input  logic [8:0]       flush_cmd_id,
+    input  logic             flush_cmd_kind,
+    input  logic [7:0]       flush_cmd_instance,
+    input  logic             flush_cmd_spare_none,
     output logic             flush_cmd_done,
     output logic             flush_cmd_accepted,
     input  logic             cnt_cfg_valid,
@@ -107,52 +116,61 @@
   // ==========================================================================
   logic [3:0]      flush_active_next;
   logic [3:0][8:0] flush_id_next;
+  logic [3:0]      flush_kind_next;
+  logic [3:0][7:0] flush_instance_next;
+  logic [3:0]      flush_spare_none_next;
 
   // ==========================================================================
   // Learn
   // ==========================================================================
   mle_learn u_learn (
-      .clk                 (clk),
-      .rst_n               (rst_n),
-      .init_busy           (init_busy),
-      .lk_valid            (lk_valid),
-      .lk_key              (lk_key),
-      .lk_id               (lk_id),
-      .lk_eligible         (lk_eligible),
-      .lk_index            (lk_index),
-      .lk_hit              (lk_hit),
-      .lk_hit_way          (lk_hit_way),
-      .lk_hit_id           (lk_hit_id),
-      .lk_hit_static       (lk_hit_static),
-      .lk_hit_age          (lk_hit_age),
-      .lk_free             (lk_free),
-      .tbl_wr_valid        (tbl_wr_valid),
-      .tbl_wr_row          (tbl_wr_row),
-      .tbl_wr_mask         (tbl_wr_mask),
-      .tbl_wr_next_valid   (tbl_wr_next_valid),
-      .tbl_wr_next_row     (tbl_wr_next_row),
-      .tbl_wr_next_mask    (tbl_wr_next_mask),
-      .learn_wr_valid      (learn_wr_valid),
-      .learn_wr_ready      (learn_wr_ready),
-      .learn_wr_way        (learn_wr_way),
-      .learn_wr_index      (learn_wr_index),
-      .learn_wr_data       (learn_wr_data),
-      .flush_active        (flush_active),
-      .flush_id            (flush_id),
-      .flush_active_next   (flush_active_next),
-      .flush_id_next       (flush_id_next),
-      .cnt_learn_valid     (cnt_learn_valid),
-      .cnt_learn_ready     (cnt_learn_ready),
-      .cnt_learn_decrement (cnt_learn_decrement),
-      .cnt_learn_key       (cnt_learn_key),
-      .cnt_learn_id        (cnt_learn_id),
-      .cnt_learn_done      (cnt_learn_done),
-      .cnt_learn_granted   (cnt_learn_granted),
-      .ev_learn_valid      (ev_learn_valid),
-      .ev_learn_ready      (ev_learn_ready),
-      .ev_learn_data       (ev_learn_data),
-      .learn_refused_pulse (learn_refused_pulse),
-      .learn_dropped_pulse (learn_dropped_pulse)
+      .clk                   (clk),
+      .rst_n                 (rst_n),
+      .init_busy             (init_busy),
+      .lk_valid              (lk_valid),
+      .lk_key                (lk_key),
+      .lk_id                 (lk_id),
+      .lk_instance_next      (lk_instance_next),
+      .lk_id_next            (lk_id_next),
+      .lk_eligible           (lk_eligible),
+      .lk_index              (lk_index),
+      .lk_hit                (lk_hit),
+      .lk_hit_way            (lk_hit_way),
+      .lk_hit_id             (lk_hit_id),
+      .lk_hit_static         (lk_hit_static),
+      .lk_hit_age            (lk_hit_age),
+      .lk_free               (lk_free),
+      .tbl_wr_valid          (tbl_wr_valid),
+      .tbl_wr_row            (tbl_wr_row),
+      .tbl_wr_mask           (tbl_wr_mask),
+      .tbl_wr_next_valid     (tbl_wr_next_valid),
+      .tbl_wr_next_row       (tbl_wr_next_row),
+      .tbl_wr_next_mask      (tbl_wr_next_mask),
+      .learn_wr_valid        (learn_wr_valid),
+      .learn_wr_ready        (learn_wr_ready),
+      .learn_wr_way          (learn_wr_way),
+      .learn_wr_index        (learn_wr_index),
+      .learn_wr_data         (learn_wr_data),
+      .flush_active          (flush_active),
+      .flush_id              (flush_id),
+      .flush_kind            (flush_kind),
+      .flush_active_next     (flush_active_next),
+      .flush_id_next         (flush_id_next),
+      .flush_kind_next       (flush_kind_next),
+      .flush_instance_next   (flush_instance_next),
+      .flush_spare_none_next (flush_spare_none_next),
+      .cnt_learn_valid       (cnt_learn_valid),
+      .cnt_learn_ready       (cnt_learn_ready),
+      .cnt_learn_decrement   (cnt_learn_decrement),
+      .cnt_learn_key         (cnt_learn_key),
+      .cnt_learn_id          (cnt_learn_id),
+      .cnt_learn_done        (cnt_learn_done),
+      .cnt_learn_granted     (cnt_learn_granted),
+      .ev_learn_valid        (ev_learn_valid),
+      .ev_learn_ready        (ev_learn_ready),
+      .ev_learn_data         (ev_learn_data),
+      .learn_refused_pulse   (learn_refused_pulse),
+      .learn_dropped_pulse   (learn_dropped_pulse)
   );
 
   // ==========================================================================
@@ -191,40 +209,50 @@
   // Sweep
   // ==========================================================================
   mle_sweep u_sweep (
-      .clk                 (clk),
-      .rst_n               (rst_n),
-      .init_busy           (init_busy),
-      .age_interval        (age_interval),
-      .flush_cmd_valid     (flush_cmd_valid),
-      .flush_cmd_id        (flush_cmd_id),
-      .flush_cmd_done      (flush_cmd_done),
-      .flush_cmd_accepted  (flush_cmd_accepted),
-      .flush_active        (flush_active),
-      .flush_id            (flush_id),
-      .flush_active_next   (flush_active_next),
-      .flush_id_next       (flush_id_next),
-      .flush_rows_left     (flush_rows_left),
-      .sweep_running       (sweep_running),
-      .aging_running       (aging_running),
-      .sweep_rd_valid      (sweep_rd_valid),
-      .sweep_rd_ready      (sweep_rd_ready),
-      .sweep_rd_row        (sweep_rd_row),
-      .sweep_rd_done       (sweep_rd_done),
-      .row_data            (row_data),
-      .sweep_wb_valid      (sweep_wb_valid),
-      .sweep_wb_ready      (sweep_wb_ready),
-      .sweep_wb_row        (sweep_wb_row),
-      .sweep_wb_en         (sweep_wb_en),
-      .sweep_wb_clear      (sweep_wb_clear),
-      .sweep_wb_age        (sweep_wb_age),
-      .sweep_wb_parity     (sweep_wb_parity),
-      .cnt_sweep_valid     (cnt_sweep_valid),
-      .cnt_sweep_ready     (cnt_sweep_ready),
-      .cnt_sweep_instance  (cnt_sweep_instance),
-      .cnt_sweep_amount    (cnt_sweep_amount),
-      .ev_sweep_valid      (ev_sweep_valid),
-      .ev_sweep_ready      (ev_sweep_ready),
-      .ev_sweep_data       (ev_sweep_data)
+      .clk                   (clk),
+      .rst_n                 (rst_n),
+      .init_busy             (init_busy),
+      .age_interval          (age_interval),
+      .flush_cmd_valid       (flush_cmd_valid),
+      .flush_cmd_id          (flush_cmd_id),
+      .flush_cmd_kind        (flush_cmd_kind),
+      .flush_cmd_instance    (flush_cmd_instance),
+      .flush_cmd_spare_none  (flush_cmd_spare_none),
+      .flush_cmd_done        (flush_cmd_done),
+      .flush_cmd_accepted    (flush_cmd_accepted),
+      .flush_accept          (flush_accept),
+      .flush_active          (flush_active),
+      .flush_id              (flush_id),
+      .flush_kind            (flush_kind),
+      .flush_instance        (flush_instance),
+      .flush_spare_none      (flush_spare_none),
+      .flush_active_next     (flush_active_next),
+      .flush_id_next         (flush_id_next),
+      .flush_kind_next       (flush_kind_next),
+      .flush_instance_next   (flush_instance_next),
+      .flush_spare_none_next (flush_spare_none_next),
+      .flush_rows_left       (flush_rows_left),
+      .sweep_running         (sweep_running),
+      .aging_running         (aging_running),
+      .sweep_rd_valid        (sweep_rd_valid),
+      .sweep_rd_ready        (sweep_rd_ready),
+      .sweep_rd_row          (sweep_rd_row),
+      .sweep_rd_done         (sweep_rd_done),
+      .row_data              (row_data),
+      .sweep_wb_valid        (sweep_wb_valid),
+      .sweep_wb_ready        (sweep_wb_ready),
+      .sweep_wb_row          (sweep_wb_row),
+      .sweep_wb_en           (sweep_wb_en),
+      .sweep_wb_clear        (sweep_wb_clear),
+      .sweep_wb_age          (sweep_wb_age),
+      .sweep_wb_parity       (sweep_wb_parity),
+      .cnt_sweep_valid       (cnt_sweep_valid),
+      .cnt_sweep_ready       (cnt_sweep_ready),
+      .cnt_sweep_instance    (cnt_sweep_instance),
+      .cnt_sweep_amount      (cnt_sweep_amount),
+      .ev_sweep_valid        (ev_sweep_valid),
+      .ev_sweep_ready        (ev_sweep_ready),
+      .ev_sweep_data         (ev_sweep_data)
   );
 
 endmodule
diff -ru a/rtl/mle_config.sv b/rtl/mle_config.sv
--- a/rtl/mle_config.sv
+++ b/rtl/mle_config.sv
@@ -55,10 +55,16 @@
     // sweep
     output logic             flush_cmd_valid,
     output logic [8:0]       flush_cmd_id,
+    output logic             flush_cmd_kind,
+    output logic [7:0]       flush_cmd_instance,
+    output logic             flush_cmd_spare_none,
     input  logic             flush_cmd_done,
     input  logic             flush_cmd_accepted,
     input  logic [3:0]       flush_active,
     input  logic [3:0][8:0]  flush_id,
+    input  logic [3:0]       flush_kind,
+    input  logic [3:0][7:0]  flush_instance,
+    input  logic [3:0]       flush_spare_none,
     input  logic [3:0][9:0]  flush_rows_left,
     input  logic             sweep_running,
     input  logic             aging_running,
@@ -88,6 +94,7 @@
     localparam logic [3:0]  OP_COUNT_WRITE = 4'd8;
     localparam logic [3:0]  OP_INST_READ   = 4'd9;
     localparam logic [3:0]  OP_FLUSH       = 4'd10;
+    localparam logic [3:0]  OP_FLUSH_INSTANCE = 4'd13;
 
     localparam logic [1:0]  STATUS_OK      = 2'd0;
     localparam logic [1:0]  STATUS_BUSY    = 2'd1;
@@ -160,7 +167,13 @@
     assign pt_cfg_wdata     = cmd_payload[79:64];
     assign pt_cfg_write     = cmd_opcode == OP_PORT_WRITE;
 
-    assign flush_cmd_id     = {cmd_payload[88], cmd_payload[87:80]};
+    // The instance fields stay 0 for FLUSH, so that an id flush slot reads 0
+    // in them and posts a flush-done event with instance and MAC 0.
+    assign flush_cmd_kind       = cmd_opcode == OP_FLUSH_INSTANCE;
+    assign flush_cmd_instance   = flush_cmd_kind ? cmd_payload[95:88] : 8'd0;
+    assign flush_cmd_spare_none = flush_cmd_kind && cmd_payload[81];
+    assign flush_cmd_id         = flush_cmd_kind ? {cmd_payload[80], cmd_payload[79:72]}
+                                                 : {cmd_payload[88], cmd_payload[87:80]};
 
     // valid, dynamic and parity good
     assign new_counted = new_entry[55] && !new_entry[56] && !(^new_entry);
@@ -183,6 +196,7 @@
             OP_COUNT_WRITE: length_good = cmd_length == 4'd5;
             OP_INST_READ:   length_good = cmd_length == 4'd3;
             OP_FLUSH:       length_good = cmd_length == 4'd4;
+            OP_FLUSH_INSTANCE: length_good = cmd_length == 4'd5;
             default:        known_opcode = 1'b0;
         endcase
     end
@@ -239,7 +253,8 @@
                                 OP_INST_READ: begin
                                     state <= STATE_COUNT_REQUEST;
                                 end
-                                OP_FLUSH: begin
+                                OP_FLUSH,
+                                OP_FLUSH_INSTANCE: begin
                                     flush_cmd_valid <= 1'b1;
                                     state           <= STATE_FLUSH_WAIT;
                                 end
@@ -467,10 +482,14 @@
             8'h01:   register_read_data = {29'd0, aging_running, sweep_running, !init_busy};
             8'h02:   register_read_data = {8'd0, age_interval};
             8'h03:   register_read_data = {25'd0, event_enable, 1'b0};
-            8'h04:   register_read_data = flush_active[0] ? {1'b1, 5'd0, flush_rows_left[0], 7'd0, flush_id[0]} : 32'd0;
-            8'h05:   register_read_data = flush_active[1] ? {1'b1, 5'd0, flush_rows_left[1], 7'd0, flush_id[1]} : 32'd0;
-            8'h06:   register_read_data = flush_active[2] ? {1'b1, 5'd0, flush_rows_left[2], 7'd0, flush_id[2]} : 32'd0;
-            8'h07:   register_read_data = flush_active[3] ? {1'b1, 5'd0, flush_rows_left[3], 7'd0, flush_id[3]} : 32'd0;
+            8'h04:   register_read_data = flush_active[0] ? {1'b1, flush_kind[0], flush_spare_none[0], flush_instance[0][7], 2'd0,
+                                                             flush_rows_left[0], flush_instance[0][6:0], flush_id[0]} : 32'd0;
+            8'h05:   register_read_data = flush_active[1] ? {1'b1, flush_kind[1], flush_spare_none[1], flush_instance[1][7], 2'd0,
+                                                             flush_rows_left[1], flush_instance[1][6:0], flush_id[1]} : 32'd0;
+            8'h06:   register_read_data = flush_active[2] ? {1'b1, flush_kind[2], flush_spare_none[2], flush_instance[2][7], 2'd0,
+                                                             flush_rows_left[2], flush_instance[2][6:0], flush_id[2]} : 32'd0;
+            8'h07:   register_read_data = flush_active[3] ? {1'b1, flush_kind[3], flush_spare_none[3], flush_instance[3][7], 2'd0,
+                                                             flush_rows_left[3], flush_instance[3][6:0], flush_id[3]} : 32'd0;
             8'h08:   register_read_data = {16'd0, learn_refused};
             8'h09:   register_read_data = {16'd0, learn_dropped};
             8'h0A:   register_read_data = {16'd0, event_lost};
diff -ru a/rtl/mle_control.sv b/rtl/mle_control.sv
--- a/rtl/mle_control.sv
+++ b/rtl/mle_control.sv
@@ -51,10 +51,16 @@
     output logic [23:0]      age_interval,
     output logic             flush_cmd_valid,
     output logic [8:0]       flush_cmd_id,
+    output logic             flush_cmd_kind,
+    output logic [7:0]       flush_cmd_instance,
+    output logic             flush_cmd_spare_none,
     input  logic             flush_cmd_done,
     input  logic             flush_cmd_accepted,
     input  logic [3:0]       flush_active,
     input  logic [3:0][8:0]  flush_id,
+    input  logic [3:0]       flush_kind,
+    input  logic [3:0][7:0]  flush_instance,
+    input  logic [3:0]       flush_spare_none,
     input  logic [3:0][9:0]  flush_rows_left,
     input  logic             sweep_running,
     input  logic             aging_running,
@@ -222,59 +228,65 @@
     // ------------------------------------------------------------------------
 
     mle_config u_config (
-        .clk                 (clk),
-        .rst_n               (rst_n),
-        .init_busy           (init_busy),
-        .cmd_valid           (command_strobe),
-        .cmd_opcode          (command_data[95:92]),
-        .cmd_seq             (command_data[91:84]),
-        .cmd_payload         ({command_data[79:0], 16'd0}),
-        .cmd_length          (command_data[83:80]),
-        .reply_valid         (reply_valid),
-        .reply_ready         (reply_ready),
-        .reply_seq           (reply_seq),
-        .reply_status        (reply_status),
-        .reply_data          (reply_data),
-        .reply_bytes         (reply_bytes),
-        .cfg_mac_valid       (cfg_mac_valid),
-        .cfg_mac_ready       (cfg_mac_ready),
-        .cfg_mac_write       (cfg_mac_write),
-        .cfg_mac_way         (cfg_mac_way),
-        .cfg_mac_index       (cfg_mac_index),
-        .cfg_mac_wdata       (cfg_mac_wdata),
-        .cfg_mac_rsp_valid   (cfg_mac_rsp_valid),
-        .cfg_mac_rsp_data    (cfg_mac_rsp_data),
-        .cfg_mac_commit      (cfg_mac_commit),
-        .cfg_mac_wr_done     (cfg_mac_wr_done),
-        .pt_cfg_valid        (pt_cfg_valid),
-        .pt_cfg_ready        (pt_cfg_ready),
-        .pt_cfg_write        (pt_cfg_write),
-        .pt_cfg_id           (pt_cfg_id),
-        .pt_cfg_wdata        (pt_cfg_wdata),
-        .pt_cfg_rsp_valid    (pt_cfg_rsp_valid),
-        .pt_cfg_rsp_data     (pt_cfg_rsp_data),
-        .cnt_cfg_valid       (cnt_cfg_valid),
-        .cnt_cfg_ready       (cnt_cfg_ready),
-        .cnt_cfg_op          (cnt_cfg_op),
-        .cnt_cfg_instance    (cnt_cfg_instance),
-        .cnt_cfg_value       (cnt_cfg_value),
-        .cnt_cfg_rsp_valid   (cnt_cfg_rsp_valid),
-        .cnt_cfg_rsp_word    (cnt_cfg_rsp_word),
-        .flush_cmd_valid     (flush_cmd_valid),
-        .flush_cmd_id        (flush_cmd_id),
-        .flush_cmd_done      (flush_cmd_done),
-        .flush_cmd_accepted  (flush_cmd_accepted),
-        .flush_active        (flush_active),
-        .flush_id            (flush_id),
-        .flush_rows_left     (flush_rows_left),
-        .sweep_running       (sweep_running),
-        .aging_running       (aging_running),
-        .age_interval        (age_interval),
-        .event_enable        (event_enable),
-        .learn_refused_pulse (learn_refused_pulse),
-        .learn_dropped_pulse (learn_dropped_pulse),
-        .event_lost_pulse    (event_lost_pulse),
-        .parity_event_pulse  (parity_event_pulse)
+        .clk                  (clk),
+        .rst_n                (rst_n),
+        .init_busy            (init_busy),
+        .cmd_valid            (command_strobe),
+        .cmd_opcode           (command_data[95:92]),
+        .cmd_seq              (command_data[91:84]),
+        .cmd_payload          ({command_data[79:0], 16'd0}),
+        .cmd_length           (command_data[83:80]),
+        .reply_valid          (reply_valid),
+        .reply_ready          (reply_ready),
+        .reply_seq            (reply_seq),
+        .reply_status         (reply_status),
+        .reply_data           (reply_data),
+        .reply_bytes          (reply_bytes),
+        .cfg_mac_valid        (cfg_mac_valid),
+        .cfg_mac_ready        (cfg_mac_ready),
+        .cfg_mac_write        (cfg_mac_write),
+        .cfg_mac_way          (cfg_mac_way),
+        .cfg_mac_index        (cfg_mac_index),
+        .cfg_mac_wdata        (cfg_mac_wdata),
+        .cfg_mac_rsp_valid    (cfg_mac_rsp_valid),
+        .cfg_mac_rsp_data     (cfg_mac_rsp_data),
+        .cfg_mac_commit       (cfg_mac_commit),
+        .cfg_mac_wr_done      (cfg_mac_wr_done),
+        .pt_cfg_valid         (pt_cfg_valid),
+        .pt_cfg_ready         (pt_cfg_ready),
+        .pt_cfg_write         (pt_cfg_write),
+        .pt_cfg_id            (pt_cfg_id),
+        .pt_cfg_wdata         (pt_cfg_wdata),
+        .pt_cfg_rsp_valid     (pt_cfg_rsp_valid),
+        .pt_cfg_rsp_data      (pt_cfg_rsp_data),
+        .cnt_cfg_valid        (cnt_cfg_valid),
+        .cnt_cfg_ready        (cnt_cfg_ready),
+        .cnt_cfg_op           (cnt_cfg_op),
+        .cnt_cfg_instance     (cnt_cfg_instance),
+        .cnt_cfg_value        (cnt_cfg_value),
+        .cnt_cfg_rsp_valid    (cnt_cfg_rsp_valid),
+        .cnt_cfg_rsp_word     (cnt_cfg_rsp_word),
+        .flush_cmd_valid      (flush_cmd_valid),
+        .flush_cmd_id         (flush_cmd_id),
+        .flush_cmd_kind       (flush_cmd_kind),
+        .flush_cmd_instance   (flush_cmd_instance),
+        .flush_cmd_spare_none (flush_cmd_spare_none),
+        .flush_cmd_done       (flush_cmd_done),
+        .flush_cmd_accepted   (flush_cmd_accepted),
+        .flush_active         (flush_active),
+        .flush_id             (flush_id),
+        .flush_kind           (flush_kind),
+        .flush_instance       (flush_instance),
+        .flush_spare_none     (flush_spare_none),
+        .flush_rows_left      (flush_rows_left),
+        .sweep_running        (sweep_running),
+        .aging_running        (aging_running),
+        .age_interval         (age_interval),
+        .event_enable         (event_enable),
+        .learn_refused_pulse  (learn_refused_pulse),
+        .learn_dropped_pulse  (learn_dropped_pulse),
+        .event_lost_pulse     (event_lost_pulse),
+        .parity_event_pulse   (parity_event_pulse)
     );
 
     // Reset synchronisers sit in the top level
diff -ru a/rtl/mle_learn.sv b/rtl/mle_learn.sv
--- a/rtl/mle_learn.sv
+++ b/rtl/mle_learn.sv
@@ -11,6 +11,8 @@
     input  logic             lk_valid,
     input  logic [55:0]      lk_key,
     input  logic [8:0]       lk_id,
+    input  logic [7:0]       lk_instance_next,
+    input  logic [8:0]       lk_id_next,
     input  logic             lk_eligible,
     input  logic [3:0][9:0]  lk_index,
     input  logic             lk_hit,
@@ -38,8 +40,12 @@
     // active flushes
     input  logic [3:0]       flush_active,
     input  logic [3:0][8:0]  flush_id,
+    input  logic [3:0]       flush_kind,
     input  logic [3:0]       flush_active_next,
     input  logic [3:0][8:0]  flush_id_next,
+    input  logic [3:0]       flush_kind_next,
+    input  logic [3:0][7:0]  flush_instance_next,
+    input  logic [3:0]       flush_spare_none_next,
 
     // count unit
     output logic             cnt_learn_valid,
@@ -145,6 +151,25 @@
     return hit;
   endfunction
 
+  // An instance flush spares its own id unless spare_none is set
+  function automatic logic instance_flushed(
+      input logic [3:0]      active,
+      input logic [3:0][7:0] instances,
+      input logic [3:0]      spare_none,
+      input logic [3:0][8:0] ids,
+      input logic [7:0]      frame_instance,
+      input logic [8:0]      id);
+    logic hit;
+
+    hit = 1'b0;
+    for (int slot = 0; slot < 4; slot++) begin
+      if (active[slot] & (instances[slot] == frame_instance) & (spare_none[slot] | (ids[slot] != id))) begin
+        hit = 1'b1;
+      end
+    end
+    return hit;
+  endfunction
+
   // marks from the write broadcast in this cycle
   logic [QUEUE_DEPTH-1:0] queue_mark_now;
 
@@ -175,7 +200,23 @@
   logic        entry_refuse;
   logic        entry_push;
 
-  assign entry_eligible = lk_valid & lk_eligible & ~init_busy & ~id_flushed(flush_active, flush_id, lk_id);
+  // The instance check of the record is taken one edge early, from the
+  // next state of the slots and of the request's E4 copy, so that it is a
+  // register when the record arrives: the same value, every cycle.
+  logic lk_instance_flushed;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      lk_instance_flushed <= 1'b0;
+    end else begin
+      lk_instance_flushed <= instance_flushed(flush_active_next & flush_kind_next, flush_instance_next,
+                                              flush_spare_none_next, flush_id_next, lk_instance_next, lk_id_next);
+    end
+  end
+
+  assign entry_eligible = lk_valid & lk_eligible & ~init_busy
+                        & ~id_flushed(flush_active & ~flush_kind, flush_id, lk_id)
+                        & ~lk_instance_flushed;
   assign entry_refresh  = lk_hit & (lk_hit_id == lk_id) & ~lk_hit_static & (lk_hit_age != 2'd3);
   assign entry_move     = lk_hit & (lk_hit_id != lk_id) & ~lk_hit_static;
   assign entry_insert   = ~lk_hit & (lk_free != 4'd0);
@@ -348,9 +389,13 @@
   logic write_flush_next;
 
   assign head_mark_next   = marks_position(tbl_wr_next_valid, tbl_wr_next_row, tbl_wr_next_mask, queue_index[0]);
-  assign head_flush_next  = id_flushed(flush_active_next, flush_id_next, queue_id[0]);
+  assign head_flush_next  = id_flushed(flush_active_next & ~flush_kind_next, flush_id_next, queue_id[0])
+                          | instance_flushed(flush_active_next & flush_kind_next, flush_instance_next,
+                                             flush_spare_none_next, flush_id_next, queue_key[0][55:48], queue_id[0]);
   assign write_mark_next  = marks_position(tbl_wr_next_valid, tbl_wr_next_row, tbl_wr_next_mask, write_index);
-  assign write_flush_next = id_flushed(flush_active_next, flush_id_next, write_id);
+  assign write_flush_next = id_flushed(flush_active_next & ~flush_kind_next, flush_id_next, write_id)
+                          | instance_flushed(flush_active_next & flush_kind_next, flush_instance_next,
+                                             flush_spare_none_next, flush_id_next, write_key[55:48], write_id);
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
diff -ru a/rtl/mle_request.sv b/rtl/mle_request.sv
--- a/rtl/mle_request.sv
+++ b/rtl/mle_request.sv
@@ -26,6 +26,17 @@
     input  logic [3:0][9:0] lookup_index,
     output logic [45:0]     compare_tag,
 
+    // instance flushes that mask the lookup being compared
+    input  logic [3:0]      flush_accept,
+    input  logic [3:0]      flush_active,
+    input  logic [3:0]      flush_kind,
+    input  logic [3:0][7:0] flush_instance,
+    output logic [3:0]      compare_snapshot,
+
+    // the E4 copy's instance and ingress id as they will be after this edge
+    output logic [7:0]      lk_instance_next,
+    output logic [8:0]      lk_id_next,
+
     // fields for the port table and the result
     output logic [8:0]      request_ingress_id,
     output logic [7:0]      request_instance_e2,
@@ -45,6 +56,7 @@
   logic [3:0][9:0] source_index_e2;
   logic [7:0]      tag_e2;
   logic [8:0]      ingress_id_e2;
+  logic [3:0]      instance_snapshot;
 
   // ==========================================================================
   // Handshake
@@ -111,8 +123,33 @@
   end
 
   // ==========================================================================
+  // Instance flush snapshot (E1, carried with the compare tag)
+  // ==========================================================================
+  // A slot that takes a new command after E1 masks nothing for this request,
+  // so its bit is cleared at each load. A slot that retires is left to the
+  // compare, which also needs the slot active.
+  always_ff @(posedge clk) begin
+    if (lookup_stage[0]) begin
+      for (int slot = 0; slot < 4; slot++) begin
+        instance_snapshot[slot] <= flush_active[slot] & flush_kind[slot] & (flush_instance[slot] == instance_q);
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (lookup_stage[1]) begin
+      compare_snapshot <= instance_snapshot & ~flush_accept;
+    end else if (lookup_stage[2]) begin
+      compare_snapshot <= compare_snapshot & ~flush_accept;
+    end
+  end
+
+  // ==========================================================================
   // Late copy (E4)
   // ==========================================================================
+  assign lk_instance_next = lookup_stage[3] ? source_key_e2[55:48] : source_key_e4[55:48];
+  assign lk_id_next       = lookup_stage[3] ? ingress_id_e2 : request_ingress_id_e4;
+
   always_ff @(posedge clk) begin
     if (lookup_stage[3]) begin
       source_key_e4         <= source_key_e2;
diff -ru a/rtl/mle_sweep.sv b/rtl/mle_sweep.sv
--- a/rtl/mle_sweep.sv
+++ b/rtl/mle_sweep.sv
@@ -11,12 +11,22 @@
     input  logic [23:0]      age_interval,
     input  logic             flush_cmd_valid,
     input  logic [8:0]       flush_cmd_id,
+    input  logic             flush_cmd_kind,
+    input  logic [7:0]       flush_cmd_instance,
+    input  logic             flush_cmd_spare_none,
     output logic             flush_cmd_done,
     output logic             flush_cmd_accepted,
+    output logic [3:0]       flush_accept,
     output logic [3:0]       flush_active,
     output logic [3:0][8:0]  flush_id,
+    output logic [3:0]       flush_kind,
+    output logic [3:0][7:0]  flush_instance,
+    output logic [3:0]       flush_spare_none,
     output logic [3:0]       flush_active_next,
     output logic [3:0][8:0]  flush_id_next,
+    output logic [3:0]       flush_kind_next,
+    output logic [3:0][7:0]  flush_instance_next,
+    output logic [3:0]       flush_spare_none_next,
     output logic [3:0][9:0]  flush_rows_left,
     output logic             sweep_running,
     output logic             aging_running,
@@ -194,7 +204,11 @@
       age     = entry[58:57];
       flushed = 1'b0;
       for (int slot = 0; slot < 4; slot++) begin
-        if (row_flush[slot] & (flush_id[slot] == entry[54:46])) begin
+        if (row_flush[slot] & ~flush_kind[slot] & (flush_id[slot] == entry[54:46])) begin
+          flushed = 1'b1;
+        end
+        if (row_flush[slot] & flush_kind[slot] & (flush_instance[slot] == entry[45:38])
+            & (flush_spare_none[slot] | (flush_id[slot] != entry[54:46]))) begin
           flushed = 1'b1;
         end
       end
@@ -430,7 +444,9 @@
       ev_sweep_data <= {select_parity ? EVENT_ENTRY_PARITY : EVENT_AGE,
                         select_tag[45:38], select_tag[37:0], select_key_low, select_id};
     end else if (event_done_load) begin
-      ev_sweep_data <= {EVENT_FLUSH_DONE, 8'd0, 48'd0, flush_id[done_first]};
+      // MAC bit 0 marks an instance flush, bit 1 carries its spare_none
+      ev_sweep_data <= {EVENT_FLUSH_DONE, flush_instance[done_first], 46'd0, flush_spare_none[done_first],
+                        flush_kind[done_first], flush_id[done_first]};
     end
   end
 
@@ -439,7 +455,6 @@
   // ==========================================================================
   logic       aging_finish;
   logic [3:0] flush_finish;
-  logic [3:0] flush_accept;
   logic [3:0] slot_free;
   logic [1:0] free_slot;
   logic       free_found;
@@ -477,7 +492,10 @@
         flush_active_next[slot] = flush_active[slot];
       end
 
-      flush_id_next[slot] = flush_accept[slot] ? flush_cmd_id : flush_id[slot];
+      flush_id_next[slot]         = flush_accept[slot] ? flush_cmd_id : flush_id[slot];
+      flush_kind_next[slot]       = flush_accept[slot] ? flush_cmd_kind : flush_kind[slot];
+      flush_instance_next[slot]   = flush_accept[slot] ? flush_cmd_instance : flush_instance[slot];
+      flush_spare_none_next[slot] = flush_accept[slot] ? flush_cmd_spare_none : flush_spare_none[slot];
     end
   end
 
@@ -509,6 +527,9 @@
     if (!rst_n) begin
       flush_active       <= 4'd0;
       flush_id           <= '0;
+      flush_kind         <= 4'd0;
+      flush_instance     <= '0;
+      flush_spare_none   <= 4'd0;
       flush_rows_left    <= '0;
       flush_done_pending <= 4'd0;
       flush_cmd_done     <= 1'b0;
@@ -517,8 +538,11 @@
       flush_cmd_done     <= flush_cmd_valid;
       flush_cmd_accepted <= flush_cmd_valid & free_found;
 
-      flush_active <= flush_active_next;
-      flush_id     <= flush_id_next;
+      flush_active     <= flush_active_next;
+      flush_id         <= flush_id_next;
+      flush_kind       <= flush_kind_next;
+      flush_instance   <= flush_instance_next;
+      flush_spare_none <= flush_spare_none_next;
 
       for (int slot = 0; slot < 4; slot++) begin
         if (flush_finish[slot]) begin
diff -ru a/rtl/mle_way_slice.sv b/rtl/mle_way_slice.sv
--- a/rtl/mle_way_slice.sv
+++ b/rtl/mle_way_slice.sv
@@ -21,8 +21,11 @@
 
     // compare inputs
     input  logic [45:0]     compare_tag,
+    input  logic [3:0]      compare_snapshot,
     input  logic [3:0]      flush_active,
     input  logic [3:0][8:0] flush_id,
+    input  logic [3:0]      flush_kind,
+    input  logic [3:0]      flush_spare_none,
 
     // captured entries
     output logic [1:0][63:0] entry,
@@ -164,9 +167,15 @@
       parity_good[bank] = ~entry_parity_bad(bank_entry);
       tag_equal[bank]   = bank_entry[ENTRY_TAG_LSB +: 46] == compare_tag;
 
+      // An instance flush needs no instance compare here, because the
+      // snapshot matched the request's instance and a hit needs the tag.
       flush_match[bank] = 1'b0;
       for (int slot = 0; slot < 4; slot++) begin
-        if (flush_active[slot] && (bank_entry[ENTRY_ID_LSB +: 9] == flush_id[slot])) begin
+        if (flush_active[slot] && !flush_kind[slot] && (bank_entry[ENTRY_ID_LSB +: 9] == flush_id[slot])) begin
+          flush_match[bank] = 1'b1;
+        end
+        if (compare_snapshot[slot] && flush_active[slot]
+            && (flush_spare_none[slot] || (bank_entry[ENTRY_ID_LSB +: 9] != flush_id[slot]))) begin
           flush_match[bank] = 1'b1;
         end
       end
