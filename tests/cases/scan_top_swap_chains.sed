# Swaps the nets on scan_out[65] and scan_out[66], as a stitch that crossed two of the top's chain ends would
s/scan_out\[65\]/scan_out_swap/g
s/scan_out\[66\]/scan_out[65]/g
s/scan_out_swap/scan_out[66]/g
