# u_chan2's mclk port cut off its regional gate
[[[ord::get_db_block] findInst u_chan2] findITerm mclk] disconnect
