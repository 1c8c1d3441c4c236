rtl/mdp_pkg.sv
rtl/tx/tx_pkg.sv
rtl/tx/tx_sync.sv
rtl/tx/rgmii_tx.sv
rtl/tx/mac_tail.sv
rtl/tx/mac_frame_tx.sv
rtl/tx/feed_buffer.sv
rtl/tx/feed_packer.sv
rtl/tx/feed_reader.sv
rtl/tx/feed_mac.sv
rtl/tx/count_snapshot.sv
rtl/tx/entry_skid.sv
rtl/tx/feed_pair.sv
