# the first net of the name map has another name, as in a build whose repair split that net
0,/^\*1 \([^ ]*\)$/s//*1 \1_split/
