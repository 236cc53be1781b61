0f56874e930ad7d7b95d9cc6937637ff087f45b75c3aae4f2d529e544a6541a0  build/flow/final.def
a78474163f83781f59d6a3888bf95c20f8bdd7115beca07c824151a539e1c599  build/amber_ofu_1250/flow/final.def
