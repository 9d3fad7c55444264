938cb756d65d9abdfe08751c8ced711d9f501956672362d2ed37d805e07146f2  build/grade150/route/final.def
87cc899e24abf9f6cecbc6393c6e4565f1e35f3c592ae8fb4f980982c5578e78  build/grade150/route/final.gds
