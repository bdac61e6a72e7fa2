1bebeb4f44a9b32384fbf0ebb16b7fa40ace41672ca9bac5080445f850176df8  build/eco/final.def
d6d785440fa64f82596ac456ca6ff4a736b8f969378b748bf7284269b5577343  build/flow/final.def
