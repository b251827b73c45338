# Swaps the nets on scan_out[1] and scan_out[2], as a stitch that crossed two chain ends would
s/scan_out\[1\]/scan_out_swap/g
s/scan_out\[2\]/scan_out[1]/g
s/scan_out_swap/scan_out[2]/g
