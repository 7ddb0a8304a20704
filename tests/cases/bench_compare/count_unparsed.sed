# The output beats of the end-of-run counts under another word
s/^\(commands [0-9]*\), beats out /\1, beats sent /
