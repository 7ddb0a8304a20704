# laypnr settings kept in the database from the clock tree on

# laypnr's repairs buffer nets against crosstalk by default, which no limit of ours asks for and
# which cost a large block thousands of buffers and overflow. Turn those cures off.
set_signoff_parts -noise_cures 0
