2e8e298bcb371353cc32580ab2f49c5044cf34c1b84aa0be69778de2c1237ecc  build/xru/final.def
e8d874c9f40c7ba54581e97bf9dc117db500fd93672cb2439f5950e4a66ff2c9  build/xru_b/final.def
