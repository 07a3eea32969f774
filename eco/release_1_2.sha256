# Synthesized netlist and final DEF of run release_1_2
# (clean clone of df409a6), written by make base-hashes
83ef002e8bd4d717f676c134bb4f4c1355f1e5f1c103035469e15ba5e5220920  build/synth/ptr_analyzer.v
6b333ed92abdf6b6435256ff962907925f95d94bfd182d118f656f908dd721ee  build/layout/final.def
