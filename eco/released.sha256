8fc2704ffe50aa8f7498b3f4e051dae3b72a9e5740bf07221a1bc02d5e4ffab4  build/xru_eco/final.def
d60c0935c5a31aa7143285f3b707468cd7514970dc19e258837dbfa4d23e95d7  build/xru_b_eco/final.def
